=====================
Protocol model check
=====================

1. Design
---------

The coherence protocol of paxton-cxlha is checked by two Murphi models before
its RTL is written. The message model (``formal/messages.m``) holds the device,
the host agent and the host fabric as message-passing agents, with two lines
that collide in a filter of one set and one way. The bank pipeline model
(``formal/bank_pipeline.m``) holds one snoop filter bank cycle by cycle, with
its table, its stall and its bypass, and with the request tracker and snoop
tracker around it. Both are explored exhaustively by rumur. A property that
fails, an unexpected message and a deadlock each end the run with a trace.

Every rule of the agent that the review or the models showed to be needed is a
named constant in its model. Clearing one replays the counterexample that
shows why the rule exists, and section 6 turns each of these into a directed
test.

2. Message model
----------------

2.1 Content
~~~~~~~~~~~

The agents and the state kept for each are listed below. Fields that an idle
agent does not use are undefined, so that idle states collapse.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Agent
     - State
   * - Device
     - Cache state I, S, E or M of each line and whether its copy is the
       newest value. At most one outstanding request a line, with the GO and
       data received so far. Requests RdShared and RdOwn from I, RdOwn,
       RdOwnNoData and CleanEvict from S, CleanEvict from E, DirtyEvict from
       M. A line in E or M can be written, and a clean line can be dropped
       silently. Snoops are answered from the cache state as CXL.cache
       requires. After its line has been snooped away, a DirtyEvict answers
       GO_WritePull with data marked bogus.
   * - Link
     - The ``h2d`` messages of one line (GO, data, snoop) in the order sent,
       and the ``d2h`` response, snoop data and write-pull data of each line.
       Messages of different lines are independent.
   * - Host agent
     - The filter (one set of one way), a request tracker entry for each line
       with its phase, completion register, granted state, GO and data flags
       and victim, the host snoop of each line with its phase, the back-snoop
       of each line, the ``d2h_req`` queue and the ``fab_snp`` queue. An
       eviction sets the way to I and sends its GO in two steps, so the way
       can take the other line in between.
   * - Fabric
     - Memory and whether it holds the newest value, one host core with its
       state I, S, E or M, the fabric's view of what the agent may hold, the
       agent's read, and the core's request with its snoop response and
       snoop data.

The fabric keeps the contract of the interface specification, section 9,
in this way:

* It serializes each line (obligation 6). While a host snoop of the line is
  outstanding, whether it was sent before the agent's read arrived or while
  the read waited for its completion, the read is not completed until the
  snoop's response and any snoop data have been received.
* A read it completes before a snoop of the same line has its completion
  written into the agent's ``fab_cmp`` input register before the snoop enters
  the ``fab_snp`` queue, so a completion and a snoop can be taken at one edge
  but the snoop never comes first.
* It never holds a completion for a snoop that it ordered after the read.
* It sends one host snoop a line at a time, and only to an agent that it
  believes may hold the line.
* A write-back reaches memory when it leaves ``fab_wdat``. The fabric thus
  orders a write-back ahead of a later read of the line and ahead of a later
  snoop response of the line, and takes the data of a crossing write-back.
* It grants S or E to RdShared, E or M to RdOwn (M only when a core held the
  line modified, which then leaves memory old), E to RdOwnNoData, and may fail
  any read with GO Error.

2.2 Size
~~~~~~~~

The model has two lines in a filter of one set with one way, the smallest size
at which a request must take a victim. The request tracker holds one entry for
each line and the snoop tracker holds two entries. Host snoops may hold both
entries. This admits every interleaving of a smaller host limit and also lets
a victim find the tracker full. The ``h2d`` link holds up to three messages a
line.

2.3 Left out
~~~~~~~~~~~~

The following are not in the message model:

* RdCurr, RdAny, CleanEvictNoData, unsupported opcodes and SnpCur. Their paths
  are special cases of RdShared, CleanEvict and SnpData, or have no filter
  action.
* Credits, queue depths other than the ones above, poison, and all latencies.
  Every channel is taken to have room when a message is sent.
* Sets of more than one way (the pipeline model has two), more than one core,
  and ``rst_n`` in mid-traffic.
* RdOwnNoData data. A GO-E for it is taken as a device that overwrites the
  whole line.

2.4 Properties
~~~~~~~~~~~~~~

The properties checked in every reachable state or at every message are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - One owner
     - A line that the device holds in E or M is held by no core, and a line
       that a core holds in E or M is not held by the device. A device line
       with an eviction outstanding is no longer written and is not counted.
   * - Newest value kept
     - Each line has a copy with the newest value in memory, a cache, or a
       message in flight. A write-back always carries the newest value, the
       device and the core only ever install the newest value, and snoop data
       carries it.
   * - Order
     - No snoop reaches the device between the GO and the data of a read. No
       read leaves on ``fab_req`` while a write-back of its line is still to
       leave. The device never has two snoops to one line outstanding.
   * - Expected messages
     - A GO, data, snoop response, snoop data or write-pull data that its
       receiver does not expect in its state is an error.
   * - Deadlock
     - A rule lets the device and the cores stop starting work. From then on
       every transaction must finish, so a state with no rule enabled is a
       deadlock.

The runs must also reach each of these interleavings, or they fail:

* a completion and a host snoop of one line taken at one edge (review
  finding 1),
* a victim that finds the snoop tracker full (finding 2),
* a request that meets a host snoop of its line (finding 6),
* a back-snoop that waits behind a host snoop (finding 7),
* a host snoop that misses on a line whose back-snoop is outstanding,
* bogus write-pull data, and an eviction that meets a host snoop.

3. Bank pipeline model
----------------------

3.1 Content
~~~~~~~~~~~

Each rule firing of the clock is one cycle of one bank. The S0 row-address
register reads the table at the end of its cycle. S1 compares and decides on
the row read, or on the row written by S2 when both are on one row. S2 writes
the row when it changes and delivers the result. In a cycle when S2 writes, the
operation in S0 holds and the bank takes nothing new. These are the only stall
and the only bypass.

Around the bank the model keeps the request tracker (two entries) and the
snoop tracker (two entries, at most one of them a host snoop). Requests and
snoops are taken after a search of both trackers, as in the interface
specification, section 10, and every operation reaches the bank through the
arbiter in any cycle. A caching read issues ALLOC, and after its completion GRANT with state
S. An eviction issues UPDATE to I. A host snoop issues LOOKUP, and after the
device's answer UPDATE to I. The victim choice and the rotating pointer are
those of the interface specification, section 5.2, with two ways.

Inputs from the device and the fabric (a new read or eviction, a host snoop, a
completion, the end of a back-snoop, the write-back of an eviction) land
between two clock edges, any number between two edges.

3.2 Size
~~~~~~~~

The table has two rows of two ways. Lines 0, 1 and 2 share row 0 and compete
for its ways. Line 3 sits alone in row 1 and is only read, so that S2 writes
of another row meet S1. A row holds the same fields as the design, a tag and a
2-bit state for each way.

3.3 Left out
~~~~~~~~~~~~

The following are not in the pipeline model:

* Other banks, and with them the rule that at most one bank takes a victim in a
  cycle.
* SnpData and SnpCur, grants of E and I, and evictions and snoops of line 3.
* Ports and their priority. The arbiter takes any one offered operation, or
  none, in a cycle.
* Inputs in the same cycle as a clock edge. Each input is taken between two
  edges, and any number of them between one pair, so an input in the cycle of
  an edge is modelled as arriving just before or just after it.
* The device itself. Whether the device may hold a line is kept as a ghost
  flag, set by GRANT and cleared when a SnpInv is answered, an eviction's
  write-back has left or a back-snoop has finished.

3.4 Properties
~~~~~~~~~~~~~~

The properties of the pipeline model are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Property
     - Check
   * - Latest row
     - The row an operation decides on in S1 equals the table as left by every
       earlier operation, whatever the stall and bypass did.
   * - Snoop answer
     - A host snoop is answered as a miss only when the device cannot hold the
       line, which includes a victim whose back-snoop is outstanding.
   * - Reserved ways
     - A way in R is never a victim, and a GRANT always finds its way in R.
   * - Victims
     - A victim always finds a snoop tracker entry, no line has two
       back-snoops, and the snoop tracker is never over-committed.
   * - Table
     - When the pipeline is empty the macro rows equal the table.
   * - Deadlock
     - A rule lets the device and the fabric stop sending. From then on every
       operation must finish, so a state whose only successor is itself is a
       deadlock.

The runs must reach these interleavings, or they fail: the S2 write stalls S0,
S1 takes the S2 row, a snoop lookup in S1 takes the row in which S2 writes its
victim, an allocation retries on a full snoop tracker, and two victims leave
S2 in consecutive cycles.

4. Runs
-------

``make model`` builds both verifiers into ``build/model/`` and runs them, each
with four threads and a limit of 300 seconds. The target fails when rumur is
missing, when a model finds an error, a deadlock or an unreached interleaving,
and when a run exceeds the limit. ``make model-cex`` clears each protocol rule
of section 5 in turn, and fails unless every run ends with a counterexample.
It keeps each trace in ``build/model/cex/``.

The results of the runs are listed below. Times are wall-clock times on four
threads.

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 12,962,284
     - 56,359,910
     - 98 s
     - no error
   * - bank_pipeline
     - 19,167,644
     - 107,873,120
     - 139 s
     - no error

Each of the 14 rule constants of section 5 gives its counterexample within a
minute when it is cleared.

5. Rules
--------

The rules below are kept by the models and are part of the specification. Rules
1 to 6 are fixes of the review and rule 7 is the plan's stall and bypass, all
of which the models confirm. Rules 8 to 13 were decided while the models were
built. Rules 8 to 12 close holes that the plan and the fixed decisions left
open, each shown by its counterexample.

1. A completion for a read's entry that sits in the ``fab_cmp`` input register
   in a host snoop's tracker search counts as arrived, so the snoop waits
   behind the read's GO and data. (``HOLD_ON_CMP_REGISTER``)
2. An allocation that needs a victim when no snoop tracker entry can take it
   writes nothing and retries. (``VICTIM_NEEDS_ENTRY``)
3. A request to a line with a host snoop or back-snoop in the snoop tracker
   waits until that snoop's response and any data or write-back have left.
   (``REQUEST_SEES_SNOOPS``)
4. Write-pull data marked bogus is dropped. (``DROP_BOGUS_DATA``)
5. A read's way stays R until GO and data have both been sent.
   (``WAY_RESERVED_UNTIL_SENT``)
6. A back-snoop waits while a host snoop of its line is at the device. A host
   snoop still waiting for its filter lookup does not hold a back-snoop back.
   (``VICTIM_BEHIND_SNOOP``)
7. The operation in S0 holds while S2 writes, and an operation in S1 on the
   row that S2 writes takes the S2 row. (``S0_HOLDS_ON_WRITE``,
   ``S1_BYPASS_FROM_S2``)
8. A host snoop takes its snoop tracker entry, with its line in the CAM, when
   it is taken from the ``fab_snp`` queue, and keeps it while it waits on a
   request entry, an eviction or a back-snoop and until its response and data
   have left. A miss frees the entry with its RspI. The request tracker
   therefore sees the snoop from the next cycle on, and a request taken in the
   same cycle is compared with the snoop's line directly. The limit of 24
   counts these entries, and a snoop that would exceed it waits in the
   ``fab_snp`` queue. (``SNOOP_ENTRY_AT_ACCEPT``)
9. A host snoop whose filter lookup misses is answered RspI only if neither a
   back-snoop nor an eviction entry of its line is outstanding in the cycle of
   the result. Otherwise it waits for them and then looks the filter up again.
   This catches a victim written by S2 in the cycle the snoop took the S2 row
   in S1, since the victim's entry is in the CAM one cycle before the snoop's
   result. A snoop released from a wait on an eviction or a back-snoop also
   looks the filter up again. (``MISS_CHECKS_VICTIMS``)
10. After GO Error, a read's way takes the state it had before the allocation
    (``p_res_state`` of the ALLOC result), that is I after a miss and S or E
    after a hit. A failed upgrade thus leaves the device's shared copy in the
    filter until the device has dropped it. (``ERROR_RESTORES_WAY``)
11. ``victim_ready`` is high only when one entry is left after the victims
    whose results are in S2 in that cycle and a host snoop taken in that
    cycle. A host snoop is taken only when an entry is left after the victims
    in S2. (``VICTIM_READY_EXACT``)
12. A caching read sends its GO only when no back-snoop of its own line, nor of
    its victim, is outstanding. (``GO_WAITS_FOR_LINE``)
13. A host snoop held on a request entry whose GRANT is issued in the same
    cycle as the snoop's tracker search is released in that cycle.

The parts of rules 8, 11 and 13 that concern two events in one cycle follow
from the timing of the models rather than from their exploration, since the
pipeline model takes its inputs between clock edges (section 3.3).

The message model also assumes these obligations of the neighbours:

* The link delivers the ``h2d`` messages of one line to the device in the
  order the block sends them, across the request, response and data channels.
* The fabric orders a write-back ahead of a later snoop response of the same
  line, as well as ahead of a later read.
* The fabric completes a read only after it has received the response and any
  data of every host snoop of the line that it sent before the completion, so
  a snoop that passes a read waiting for its completion is answered before the
  read's GO.

Review finding 2 states that host snoops must leave entries for back-snoops to
avoid a deadlock. The message model finds no deadlock with host snoops allowed
to fill the snoop tracker, so the 24-entry limit is kept for throughput.

6. Counterexamples and directed tests
-------------------------------------

Each counterexample below is a sequence at the ports that a directed test
repeats. X and Y are two lines of one set whose other three ways are held in
R by outstanding reads. In the pipeline cases lines 0, 1 and 2 share one set
whose other two ways are held the same way. The rule named is
the one whose removal gives the trace, and the check named is the one that
fails without it.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Test
     - Scenario
     - Rule, failing check
   * - ``cex_cmp_snoop_same_cycle``
     - The fabric completes RdOwn X with grant E and sends SnpData X for a core
       in the same cycle. GO-E is sent while the data has not yet left. The
       snoop must wait in the entry, so that its ``h2d_req`` follows the
       data.
     - 1, snoop between GO and data
   * - ``cex_victim_full_tracker``
     - Two host snoops of X and Y fill the snoop tracker. RdOwn X needs Y as a
       victim while the device holds Y shared. The allocation must retry until
       an entry frees. Without the retry a later SnpInv Y misses and a core
       owns Y beside the device.
     - 2, one owner
   * - ``cex_evict_against_snoop``
     - The device holds X modified. A core reads X and SnpData X waits behind
       the read's GO and data. The device then sends DirtyEvict X. The
       eviction must wait for the snoop, or RspI leaves before the write-back
       and the core reads old memory.
     - 3, newest value
   * - ``cex_bogus_pull_data``
     - The device holds X modified and sends DirtyEvict X. RdOwn Y takes X as
       victim, the back-snoop returns RspIFwdM with data, and GO_WritePull X
       then brings data marked bogus. The bogus data must not leave on
       ``fab_wdat``.
     - 4, newest value
   * - ``cex_victim_data_in_flight``
     - RdOwn X gets GO-E while its data waits for an ``h2d_data`` credit.
       RdShared Y needs a victim in the set. X must not be chosen before its
       data has left, or SnpInv X reaches the device between GO and data.
     - 5, snoop between GO and data
   * - ``cex_victim_behind_snoop``
     - SnpData X hits and is sent to the device when RdShared Y takes X as
       victim. The back-snoop SnpInv X must wait for the host snoop's
       response.
     - 6, two snoops to a line
   * - ``cex_snoop_window_evict``
     - The device holds X modified and SnpData X waits behind its read. The
       read retires and the snoop starts its filter lookup. DirtyEvict X
       arrives before the lookup hits. The eviction must wait for the snoop.
     - 8, newest value
   * - ``cex_snoop_miss_on_victim``
     - The device holds X shared and SnpInv X waits behind the read of X.
       After the read retires, RdShared Y takes X as victim before the snoop's
       lookup. The lookup misses and must wait for the back-snoop before RspI.
     - 9, one owner
   * - ``cex_upgrade_go_error``
     - The device holds X shared and sends RdOwnNoData X. The fabric fails the
       read and GO Error is sent. A core then asks for X with SnpInv before the
       device has taken GO Error. The snoop must be sent to the device.
     - 10, one owner
   * - ``cex_s0_read_during_write``
     - ALLOC of line 1 writes row 0 in S2 while ALLOC of line 2 is in S0. The
       ALLOC in S0 must hold, or it reads the row before the write.
     - 7, latest row
   * - ``cex_s1_bypass``
     - ALLOC of line 0 writes row 0 in S2 while ALLOC of line 2 decides in S1
       on row 0. S1 must take the S2 row.
     - 7, latest row
   * - ``cex_lookup_bypass_victim``
     - Line 0 is granted S and SnpInv 0 goes on to the filter. ALLOC of line 2
       takes line 0 as victim, and the lookup of line 0 follows it, either
       directly behind on the S2 row or some cycles later, and misses. The
       snoop must wait for the back-snoop of line 0.
     - 9, snoop answer
   * - ``cex_back_to_back_victims``
     - One host snoop holds one of two entries. Two ALLOCs in consecutive
       cycles both need a victim. The second must retry.
     - 11, victim entry
   * - ``cex_read_of_victimized_line``
     - A read of line 0 is taken while line 0 is S. Before its ALLOC, the
       ALLOC of line 2 takes line 0 as victim. The read of line 0 allocates a
       free way and completes. Its GO must wait for the old back-snoop of line
       0, or line 0 is granted, taken as a victim again and gets a second
       back-snoop.
     - 12, two back-snoops
