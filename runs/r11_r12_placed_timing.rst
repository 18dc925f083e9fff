=====================================================
r11 and r12: placed timing with repair at placement
=====================================================

1. Runs
-------

Both runs are ``make place`` with the committed flow, 8 threads, after two
changes. Commit a2cd3da registers the tracker's search address one cycle
ahead, and commit 6259289 adds ``repair_timing -setup`` to the placement
stage after ``repair_design``. r11 placed RTL a2cd3da, r12 placed RTL 99c22ab,
which decodes the completion tag apart from the service picks.

Before either change, a trial of the setup repair on the r09 database took the
slack from -767 to -241 ps and TNS from -85.9 to -0.4 ns in 357 s on 4 threads
(1,022 cells resized, 727 of them to a faster threshold, 116 buffers). What
remained was the search address path that commit a2cd3da removes::

  Startpoint: u_tracker.decide_fresh_reg
  Endpoint: request_snoop_conflict_reg
                         -240.76   slack (VIOLATED)

2. Results
----------

The table gives the slow-corner figures from placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
     - r12
   * - WNS (ps)
     - -767.0
     - -62.0
     - -0.9
   * - TNS (ns)
     - -85.9
     - -2.2
     - -0.002
   * - Standard cells
     - 90,736
     - 90,222
     - 90,609
   * - SLVT share
     - 0%
     - 0.62%
     - 0.48%
   * - Placement stage time (s)
     - 180
     - not kept
     - 471

In r11 only the 48 ``u_tracker.read_select`` flops were worse than -3 ps. Their
path started at the ``fab_cmp_valid`` port (555 ps of input delay) and decoded
the selected index into 48 rows after the port's mux::

  Startpoint: fab_cmp_valid (input port clocked by clk)
  Endpoint: u_tracker.read_select[1]_reg
                         -349.81   slack (VIOLATED)   (r09, before repair)

Commit 99c22ab decodes the completion tag, the write-back index and the
service pick each on its own, so the port's valid only selects among decoded
rows. r12 meets the bound of -56 ps set for this step with 55 ps to spare.

3. Trials not kept
------------------

A netlist without ABC's buffering (``buffer -c``, ``upsize`` and ``dnsize``
removed) had 75,263 cells against 83,094, but its placed slack before repair
was -1,304 ps with 3,986 failing endpoints, and the repair had not finished
its first pass after 20 minutes, so the run was stopped. A mapping with 30%
delay relaxation (``&nf -R 30 -p``) saved only 237 more cells. ABC's buffering
stays.

4. Open
-------

Global route of r11's placement (2 extra iterations, as a quick look) still
overflowed by 29,400 horizontal edges, most of them in the west half between
x = 20 and 100 um, where the tracker CAM and its compare trees were placed.
Global placement target densities of 0.62 and 0.70 moved the overflow but did
not lower it (28,100 and 31,700). The congestion is recorded in the next run.
