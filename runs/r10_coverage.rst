====================================
r10: code coverage of the bench runs
====================================

1. Run
------

The coverage check of the sign-off command was run over the twelve bench
runs, first on commit 69d2c2b and then, after the new tests, on commit 5f30b41
(RTL of a2cd3da)::

  signoff run signoff/cxlha.toml --only coverage -j 4
  signoff run signoff/cxlha.toml --only design,bench,coverage -j 4

The second run was made in a clean copy of the commit, so that no uncommitted
file entered it. The bar is 90% of the lines of ``rtl/`` and 90% of the arms
of its branches.

2. Result before
----------------

The first run already passed, with seven lines and four branch arms never
reached::

  lines     99.446 % (at least 90), 1257 of 1264 covered
  branches  99.282 % (at least 90), 553 of 557 covered
  rtl/cxlha_ahb_bridge.sv:111    if         end else if (clk_reset_sync) begin
  rtl/cxlha_req_tracker.sv:1157  if         if (!fast_fabreq_sent) begin
  rtl/cxlha_reset_sync.sv:21     cond_then  assign rst_n_out = test_mode ? rst_n_pin : stable;
  rtl/cxlha_sf.sv:378            else       if (pending == 4'd0) begin

No run let ``rst_n`` reach the clk domain between an AHB access's address
phase and its acknowledge, no run left a caching read's allocation without a
``fab_req`` credit, and no victim result met two results waiting in the
filter's result queue. The fourth point is the reset pin bypass of scan test.

3. Fix
------

Three tests were added inside existing runs, each checked against a rule of
the interface document and not only run. ``test=reset_clk`` ends with ten CTRL
reads cut by ``rst_n`` at one clk cycle steps from the address phase.
``test=regs`` holds the ``fab_req`` credit returns and sends four reads on the
last credit. ``test=victim_full`` sends three reads of bank 0 and one each of
banks 1 to 3, the last taking a victim, against a snoop answer that writes
bank 1, at sixteen lags. A model of the bank pipelines showed that the queue
can only fill this way: the allocation port issues one operation a cycle, so
a second writer in another bank is needed to bring three results into one
cycle. The test bypass is excluded in ``signoff/cxlha.toml`` with its reason.

Each new check was seen to fail on a copy of the RTL in which the covered
branch was broken: the read at step 0 answered OKAY with wrong data and the
data phase overran, the three reads without a credit never finished, and a
host snoop went to the device for a line that the filter should no longer
have held.

4. Result after
---------------

The figures before and after are the following.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - 69d2c2b
     - 5f30b41
   * - Lines
     - 99.45% (1,257 of 1,264)
     - 100% (1,273 of 1,273)
   * - Branch arms
     - 99.28% (553 of 557)
     - 100% (562 of 562)
   * - Points excluded
     - none
     - 2 (test mode bypass)
   * - Bench simulation time
     - not read
     - 12.4 s of 40 s

All twelve runs passed with the same figures as before (375 lines per 1,000
cycles, snoop miss in 5 cycles, mixed run 181 lines per 1,000 cycles). Of the
ten reads cut by ``rst_n``, nine ended with ERROR and one completed.

The mutant check on the same commit (``--only mutants``, 979 s) passed with
the same margins as run r09: 26 of 30 caught over all modules (26 needed) and
17 of 20 in control logic (14 needed). The new tests killed no further
survivor. The survivors are the clock gates' test pins, the free order of the
service pick, the re-served parked grant, two clears of a snoop tracker
entry's pending flags at allocation, which are already 0 whenever an entry is
free, and the register read data taken in every cycle but the access, which
returns a value from later in the access than the RTL does. Every read of that
kind stays within the values that the interface document allows.

5. Repeat on new RTL
--------------------

The RTL changed in commit 99c22ab (completion tag decode in the request
tracker), and the checks were repeated in a clean copy of commit 4be431a with
the bench unchanged::

  signoff run signoff/cxlha.toml --only design,bench,coverage,mutants -j 4

All twelve runs passed with the same figures, in 10.8 s. Coverage stayed at
100% of 1,279 lines and 100% of 565 branch arms, with the same two points
excluded. The mutant check caught 26 of 30 and 17 of 20, with the same seven
survivors as above. ``make trace-compare`` on the same copy found all twelve
runs identical at every port between the rebanked filter and the 256x128
build, 69,628 cycles in all.

6. Not checked
--------------

The counts depend on the RTL, so they move when it changes, and the run is
repeated then. Gate-level simulation was not run. The test mode bypass is
reached by no functional run.
