=================================
paxton-cxlha design specification
=================================

1. Design
---------

paxton-cxlha is the CXL.cache host agent of one x16 root port. It takes the
device's D2H requests, tracks each one while the host fabric answers, keeps an
inclusive snoop filter of the device cache, answers host snoops that miss the
filter, and sends the rest to the device as H2D snoops. A server processor has
eight x16 root ports and one instance in each.

The block is one flat level, ``cxlha``, built on ASAP7 at 900 MHz with ten
SRAM macros. It was planned at about 50,000 placed standard cells and
synthesizes to 73,937 (section 14.1). The binding paths, the snoop CAM and the
filter compare, cross the units that a partition would cut, so the block is
not split. Its ports, registers and the behaviour seen at them are
specified in the interface document (paxton-cxlha ports, protocols and
registers). This document gives the structure behind them, the budgets and
their derivation, and the physical plan.

The fixed names are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Name
   * - Level, top module, sign-off configuration
     - ``cxlha``, ``signoff/cxlha.toml`` including ``signoff/cxlha.limits.toml``
   * - Clocks (SDC name equals the port)
     - ``clk`` 1.111 ns, ``hclk`` 2.5 ns asynchronous to ``clk``, both 10 ns in
       shift
   * - Modes
     - ``func``, ``shift`` (``test_mode`` = 1, ``scan_en`` = 1)
   * - Resets
     - ``rst_n`` (clk domain) and ``hrst_n`` (hclk domain), active low,
       asynchronous at the pin
   * - Sizing parameter
     - ``TRACKER_DEPTH``, 48 to 64 accepted, set to 48 (section 16)
   * - Port prefixes
     - ``d2h_`` and ``h2d_`` (link layer, west), ``fab_`` (host fabric, east),
       ``ahb_`` and ``scan_`` (south)

2. Units
--------

Every unit is at full size from the first synthesis, and module names carry the
prefix ``cxlha_``. The units and their size drivers are the following.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Unit
     - Content
     - Size driver
   * - Link ingress and egress
     - D2H input registers and credit return, H2D output arbitration (GO,
       write pull, snoop) and the outbound credit counters
     - about 600 flops a direction, mostly data
   * - Request tracker
     - ``TRACKER_DEPTH`` entries. A 40-bit address CAM in flops with two search
       ports (D2H request, host snoop), entry state in flops, and the payload
       (opcode, CQID, attributes, granted state) in one 64x28 macro
     - about 2,600 CAM flops and 2 x 64 comparators
   * - Snoop filter
     - Arbiter and four bank pipelines. Each bank owns two 256x64 macros (ways
       0-1 and ways 2-3 of 256 sets) and a 2-bit rotating victim pointer
     - 8 macros, 4 x 128-bit read and compare
   * - Snoop engine
     - 32-entry snoop tracker with its own 40-bit CAM in flops and three search
       ports (host snoop, D2H request, victim). Payload (host tag, opcode,
       flags) in one 64x28 macro of which 32 rows are used. Back-snoop issue
     - about 1,300 CAM flops and 3 x 32 comparators
   * - Conflict and GO logic
     - Hold of a snoop in its tracker entry behind GO and data, and the order
       of GO and data
     - inside the tracker
   * - Data path
     - 512-bit D2H data to ``fab_wdat`` and ``fab_rdat`` to H2D data, each with
       a four-slot buffer behind its credits, and retagging
     - about 4,200 flops
   * - Fabric ingress and egress
     - Fabric input and output registers and credit logic
     - about 1,250 flops, mostly data
   * - Register bank
     - Enables, status, event counters, in the clk domain
     - about 600 flops
   * - AHB bridge
     - AHB-Lite slave on hclk with a four-phase handshake into the register
       bank
     - about 150 flops
   * - Wrappers
     - SRAM wrappers, clock gate (ICGx1 with SE), two-flop synchronizer, reset
       synchronizer
     -

3. Pipelines
------------

3.1 Filter bank
~~~~~~~~~~~~~~~

Each bank pipeline has three stages behind the arbiter. The arbiter grants one
operation a bank a cycle. Host snoop lookups go first, except in the cycle
after the bank refused an allocation or an update, and updates go ahead of
allocations unless the bank last took an update over a waiting allocation.
Both choices come from flops, so the snoop issue path sees only registered
state. Every refused allocation or update is offered again in each following
cycle, so each port waits at most three cycles in which its bank is open.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - S0
     - Drives the row address from a register to both macros of the bank.
   * - S1
     - Takes the two 64-bit read words (218 ps after the edge by the
       typical-only macro model), compares four tags, and decides hit, way,
       victim or retry.
   * - S2
     - Writes both macros of the bank when the decision changes the row, and
       holds the result in registers.

In a cycle when S2 writes, the macro port is S2's, so the operation in S0 holds
for one cycle and the arbiter grants nothing new to that bank. An operation in
S1 on the same row as the write in S2 takes the S2 row in place of the macro
data. The macros have no write mask, so a write always carries the whole 64-bit
word that was read. These are the only stall and the only bypass, and the
pipeline model of the protocol model check covers exactly them.

3.2 Snoop path
~~~~~~~~~~~~~~

A host snoop that misses is answered in 5 cycles. The steps are the following,
counted from the edge at which ``fab_snp`` is sampled.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Work
   * - 0
     - Input register loaded at edge 0. Arbitration, the request tracker CAM
       search and the snoop tracker CAM search. The snoop's snoop tracker
       entry, with its line, is written at edge 1.
   * - 1
     - S0 drives the row address. The macros read at edge 2.
   * - 2
     - S1 compares the tags and decides a miss.
   * - 3
     - S2 result registers hold the miss. Neither tracker holds a back-snoop
       or an eviction of the line, so the response is formed.
   * - 4
     - ``fab_srsp`` output register, loaded at edge 4 and sampled by the fabric
       at edge 5.

The requirement allows 6 cycles. The spare cycle is spent at the issue stage
by a snoop sampled while a request has priority (section 6, rule 3).

3.3 Request path
~~~~~~~~~~~~~~~~

A read reaches ``fab_req`` within 6 cycles. The D2H input register loads at
edge 0. In cycle 0 the queue head searches both tracker CAMs and takes a free
entry, and in cycle 1 the filter arbiter grants it. S0, S1 and S2 follow in
cycles 2 to 4, and the ``fab_req`` register loads at edge 5 for the fabric to
sample at edge 6. A completion reaches GO within 3 cycles. The ``fab_cmp``
input register loads at edge 0, the completion meets its entry in cycle 0,
the H2D response arbiter picks it in cycle 1, and ``h2d_rsp`` is sampled at
edge 3. GO and data take the CQID from the fabric's echo, so neither waits for
a payload read.

4. Memories and access budgets
------------------------------

The block holds ten macros of two shapes.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 44

   * - Shape
     - Count
     - Footprint
     - Use
   * - fakeram_256x64
     - 8
     - 16.72 x 42.0 um
     - Snoop filter, two per bank, each holding two ways of 256 sets
   * - fakeram7_64x28
     - 2
     - 14.63 x 6.0 um
     - Request tracker payload, snoop tracker payload

A row of one 256x64 macro is {way 2k+1, way 2k}, each way {tag[29:0],
state[1:0]}. Macro 0 of a bank holds ways 0 and 1, macro 1 holds ways 2 and 3.

Every macro has one port. The loads at the sustained rate of 0.5 lines a cycle
(section 7) are the following.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Resource
     - Accesses a line
     - Load at 0.5 lines a cycle
   * - Request payload macro
     - One write at allocation. A read only for a GO that cannot leave from the
       completion pipeline (held snoop, credit stall, write pull)
     - 0.5 a cycle plus the uncommon reads
   * - Filter bank, each of 4
     - Lookup and write at allocation, lookup and write of the granted state
     - 0.5 of its cycles, plus host snoops
   * - Snoop payload macro
     - Write and read for each host snoop hit. Back-snoops keep their few
       fields in flops
     - host snoop hits only
   * - Snoop tracker
     - One back-snoop a line, held for the device's answer (at most 40 cycles)
       and about 8 more
     - about 24 of 32 entries
   * - ``fab_req`` channel
     - One read
     - 0.5 a cycle
   * - ``fab_wdat`` channel
     - At most one write-back
     - at most 0.5 a cycle, plus snoop data
   * - Data buffer, each direction
     - Credit loop of about 5 cycles
     - 3 slots needed, 4 built

The bank load follows from the address split. Consecutive lines fall in
consecutive banks, so each bank sees a quarter of the lines, 0.125 a cycle. A
line costs the bank two lookups and two writes, and a write takes the macro port
for a cycle of its own, so a bank is busy 4 x 0.125 = 0.5 of its cycles. The
other half is left for host snoops and retries.

5. Snoop filter states and rules
--------------------------------

The filter is inclusive of the device cache, with 1,024 sets of four 32-bit
ways. A way's state is I (00, free), S (01, the device may hold the line
shared), E (10, the device may hold it exclusive or modified) or R (11,
reserved by an outstanding request). R is snooped as if E and is never chosen
as a victim. The rules are the following.

1. A caching read (RdShared, RdOwn, RdAny, RdOwnNoData) looks up its set. A hit
   keeps its way and sets it to R. A miss takes the lowest I way, else the
   first S or E way from the bank's rotating pointer upward, writes {new tag,
   R}, and hands the victim's line to the snoop engine as an SnpInv
   back-snoop. If all four ways are R, or a victim is needed and no snoop
   tracker entry is left for it, S1 writes nothing and the request retries from
   its tracker entry. RdCurr does not allocate.
2. The snoop engine's ``victim_ready`` is high only when an entry is left after
   the victims whose results are in S2 in that cycle and a host snoop taken in
   that cycle. A host snoop is taken only when an entry is left after the
   victims in S2. Counting only the free entries would let two victims in
   consecutive cycles, or a victim and a host snoop in one cycle, take the
   same last entry.
3. The read's GO waits until no back-snoop of its victim or of its own line is
   outstanding, that is until each has the device's response and any dirty
   data has left on ``fab_wdat``. A back-snoop of the read's own line exists
   when the read was accepted while its line was in the filter and another
   allocation took the line as a victim before this one. Without the wait the
   line could be granted, taken as a victim again and get a second
   back-snoop.
4. Once the entry has sent both GO and data, it writes its way and retires.
   The way takes S for a grant of S, E for a grant of E or M and I for a grant
   of I. After an error it takes the state it had before the allocation, which
   is I after a miss and S or E after a hit, because a failed upgrade leaves
   the device's shared copy in place. After a miss that took a victim the state
   written is I, not the victim's state that the allocation result reports.
   Until the write the way stays R, so a line whose data is still in flight is
   never a victim. Grants have a service pick of their own and take the
   tracker's read stage ahead of completions, so the completion rate does not
   delay them. Other grants of the bank do. A grant that its bank refuses
   holds the one grant register, no other grant is picked meanwhile, and the
   bank refuses every operation in a cycle in which it writes a row, so grants
   queued in one bank drain at one every three to five cycles. A caching read
   of the set therefore does not rely on the grant's latency. It waits at the
   queue head until the grant has been taken (section 6, rule 6).
5. A victim line stays visible in the snoop tracker's CAM until its back-snoop
   has its response and any write-back has left. A host snoop whose filter
   lookup misses is answered RspI only if neither a back-snoop nor an eviction
   entry of its line is outstanding in the cycle of the result. Otherwise it
   waits for them and then looks the filter up again, as does a snoop released
   from a wait on an eviction or a back-snoop. The check at the result also
   catches a victim that S2 writes in the cycle in which the snoop's S1 takes
   the S2 row, because the victim's entry is in the CAM one cycle before the
   snoop's result.
6. A back-snoop waits behind a host snoop of its line that has hit in the
   filter. A host snoop still waiting for its filter result does not hold a
   back-snoop back, and it then waits for the back-snoop by rule 5.
7. A snoop response updates the way (SnpInv to I, SnpData to S, SnpCur
   unchanged) unless the way is R, which it leaves alone.
8. An eviction sets its way to I. The update is offered with its GO_WritePull,
   GO_WritePull_Drop or GO, which is sent in the cycle in which the filter
   takes the update or, when the bank refused it, once the update has been
   taken through the holding register or the grant pick of rule 4. The entry
   retires once the GO is sent and any data is done. A host snoop's
   ``fab_srsp`` is sent only once the filter has taken its update by rule 7,
   where it has one. A lookup or allocation that reaches the filter after
   either message therefore sees the update. A refused grant or eviction update
   waits in a holding register and is offered every cycle. A snoop response
   whose update is refused stays in the snoop service stage and offers it every
   cycle. DirtyEvict data leaves as a write-back on ``fab_wdat``. Data marked
   bogus is dropped, and the eviction retires without a write-back.

The victim pointer starts at 0 after reset, and after each victim it moves to
the way after the victim.

6. Ordering and conflict rules
------------------------------

The conflict rules are carried out by the two CAMs. The request tracker CAM is
searched by the D2H request at the queue head and by the host snoop. The snoop
tracker CAM is searched by the D2H request, the host snoop and the victim.

1. A host snoop that hits a request tracker entry waits there until the entry
   has sent its GO and its data and written its granted state, and then
   issues. The exception is a read whose fabric completion has not arrived.
   The fabric has then ordered the snoop ahead of the read, and waiting would
   deadlock against a fabric that completes the read only after the snoop
   response, so the snoop goes on at once. A completion for the matched entry
   that sits in the ``fab_cmp`` input register in the snoop's CAM cycle counts
   as arrived, so a completion and a snoop taken at the same edge keep the
   completion first. A snoop whose CAM cycle is the cycle in which the matched
   entry issues its granted-state write to the filter is released in that
   cycle, because the release it would wait for is already under way. RdCurr
   entries never hold a snoop, and a snoop on an eviction entry waits until
   the entry retires and then looks the filter up again.
2. The fabric keeps the contract stated in the interface document, section
   9.1. Its obligation 5 orders a write-back ahead of a later read and a later
   snoop response of the same line. Its obligation 6 holds the completion of
   a read that a snoop of its line reached first until that snoop's response
   and data have arrived at the fabric, so the snoop that rule 1 lets go on
   is answered before the read's GO and cannot undo the grant. The link layer
   delivers the H2D transfers of one line to the device in the order sent,
   across its three channels (section 9.2), which is what makes the port order
   of GO, data and snoops the order that the device sees. The protocol model
   check assumes these obligations.
3. A D2H request to a line that has an outstanding request tracker entry, or an
   outstanding snoop or back-snoop in the snoop tracker, waits at the head of
   the request queue until that entry retires (for a snoop, until its response
   and any write-back have left). A request whose decision fails only on
   snoops or back-snoops of its line or on the set wait of rule 6, with an
   entry free and no earlier request of the line, gains priority at the next
   edge. The set wait counts with the snoops because the grant it waits for
   needs neither a snoop nor a completion. It keeps it until it takes
   its entry, or until a decision fails for want of an entry or on an earlier
   request of its line, because the fabric may hold that request's completion
   for a snoop queued behind the held one. A host snoop of the line sampled
   while the request has priority waits at the issue stage, with the snoops
   behind it, until the request has its entry. At most two host snoops of the
   line then go ahead of the request (interface document, section 10), so a
   fabric that snoops the line again at once cannot hold it back. A snoop
   sampled during priority spends one more cycle at the issue stage whatever
   its line, which keeps the line compare registered.
4. A host snoop takes its snoop tracker entry, with its line in the CAM, in
   the cycle in which it leaves the ``fab_snp`` queue. It keeps the entry
   while it waits on a request entry, an eviction or a back-snoop and until
   its response and data have left, and a miss frees it with the RspI. The
   D2H request's search sees the snoop from the next cycle on, and a request
   searching in the snoop's own cycle is compared with the snoop's line
   directly. A snoop and a request to the same line accepted in the same cycle
   are therefore ordered with the snoop first, and the request waits as in
   rule 3. A snoop that took its entry only at its filter result would escape
   the request's search between its release from a read's entry and its
   lookup, and a DirtyEvict taken then would let RspI leave ahead of the
   write-back.
5. The CAM search of a snoop sees an entry allocated in the previous cycle.
   This is the one-cycle CAM path named among the requirements' known risks.
   The plan put the request tracker CAM in the centre band beside the filter
   arbiter for it. The CAM is not fenced, and the placer puts it north of the
   snoop tracker CAM's region, west of the north macro row (section 9.1.1).
6. A caching read at the queue head waits while a read of its filter set
   (line address bits 9:0, bank and row) has sent GO and data and the filter
   has not yet taken its grant, or after a failure its return to the earlier
   state. In the search cycle every entry compares bits 9:0 of its CAM row
   with the search address, qualified by ``busy``, read, ``go_sent``,
   ``data_done`` and not ``filter_done`` (the grant condition of the grant
   pick). The OR of the 48 results, qualified by the searched request being a
   caching read, is registered as ``set_wait``, and ``set_wait`` blocks the
   commit. The compare thus ends in a flop and adds one flop input to the
   commit, away from the completion's path into the read stage.

The argument for rule 6 runs cycle by cycle. Let M be the cycle in which the
later of GO and data is valid at its port, and u the cycle in which the bank
takes the grant. ``go_sent`` and ``data_done`` are set at the edge that loads
the port registers, so the grant condition holds from cycle M until the edge
after u, when ``filter_done`` is set and the entry is freed. The entry's CAM
row cannot change while it is busy.

* The search address register holds in every cycle the line of the request
  that is decided in the next cycle. While the decide register searches again
  (after a failed decision or while no entry is free) it holds the decide
  register's line, and the decide register is not loaded. Otherwise it holds
  the head's line, and a head that moves to the decide register moves at the
  same edge. A decision counts (``decide_fresh``) only in the cycle after
  such a search. ``set_wait`` therefore belongs to the request being decided,
  whether the head was popped, loaded straight from ``d2h_req`` or kept in the
  search cycle, exactly as ``request_match_any`` does.
* A decision in cycle k uses the search of cycle k - 1. For M + 1 <= k <= u + 1
  that search falls inside the condition's window, so a caching read of the
  set cannot commit. A read sampled on ``d2h_req`` in cycle s is in the head
  register at s + 1 at the earliest, searched there and decided at s + 2. A
  read sampled at s >= M - 1 thus commits at u + 2 or later, and its
  allocation, offered in the commit cycle or later from the holding register
  or the service pick, reaches the bank after the grant. The bank keeps its
  operations in order and bypasses the row that S2 writes, so the allocation
  reads the granted state. The interface document promises this from
  s = M + 2, which leaves three cycles spare.
* An entry whose GO or data is set at the edge into cycle k is missed by the
  search of cycle k - 1, and a decision in cycle k passes. Then k <= M, and
  the read decided at k was sampled at k - 2 <= M - 2 or earlier, outside the
  rule.
* After the take at u the search of u + 1 no longer sees the entry. The head
  retries every second cycle, or every cycle while no entry is free, so it
  commits at u + 2 or u + 3 when nothing else holds it.

The wait cannot deadlock. A read that holds the head back has sent GO and
data, so its one remaining step is the grant, through the grant pick, the
tracker's read and work stages and filter port 2. None of these waits for the
request queue. A commit holds the read stage only for allocation, ``fab_req``
and GO steps, which share the payload macro, and never for a grant. The grant
pick takes the read stage ahead of completions and write-backs, and loses it
only in a cycle that the service pick won back after losing it. Tracker and
snoop updates alternate on port 2, and a bank takes a refused update within
four of its open cycles, since lookups yield after a refusal and allocations
and updates alternate. The grant register holds one grant, which drains the
same way before the next grant is picked. While the head waits no new
allocation is made, and the allocations that still reach the bank belong to
entries already taken. Holding host snoops of the head's line at the issue
stage (rule 3) cannot stop the grant, because the waiting read's completion
has already arrived, and a read whose completion has not arrived never sets
the wait.

Each CAM compares against a search address register of its own. The request
tracker registers the request's line twice, once for its own CAM and once
(``request_search_addr``) for the snoop tracker's, and the snoop engine keeps
``snoop_search_addr`` beside ``issue_addr`` for the request tracker's CAM. Each
copy loads the same value at the same edge, so the port behaviour is unchanged,
and each address broadcast starts from a register that the placer puts by its
own CAM (run r24).

Host snoops may hold at most 24 of the 32 snoop tracker entries, counted from
the cycle in which they take their entry, and a snoop that would exceed the cap
waits in the ``fab_snp`` queue. The cap keeps back-snoops, and with them the
reads that take victims, moving while the fabric snoops heavily. It is not
needed against deadlock. A fresh snoop that cannot issue (cap, no free entry,
no lookup slot, bank busy) is moved to a one-entry park register whenever a
released held snoop needs the issue stage. The released snoop looks the filter
up first and the parked snoop returns ahead of the queue, so held snoops always
finish and free their entries. The protocol model check finds no deadlock with
host snoops free to fill the tracker, because an allocation that finds no entry
for its victim has not sent its read, so no held snoop waits on it.

7. Latency and throughput
-------------------------

7.1 Round trip
~~~~~~~~~~~~~~

The sustained rate is the tracker depth over the host round trip. With 64
entries each held 128 cycles the block completes 64 / 128 = 0.5 lines a cycle,
which is 500 lines per 1,000 cycles. The goal asks for 98% of that, and in
terms of the printed figures it reads

   lines_per_kcycle x 128 / (1,000 x tracker_depth) x 100
   = lines_per_kcycle x 12.8 / tracker_depth >= 98

which is 490 lines per 1,000 cycles at 64 entries. At the chosen depth of 48
(section 16) the block completes 48 / 128 = 0.375 lines a cycle, 375 lines per
1,000 cycles, and the goal is 367.5. The loads of section 4 and the budgets of
sections 7.2 and 7.3 are worked at 64 entries and hold with a quarter to spare
at 48.

The workload's fabric model answers a read 119 cycles after its ``fab_req``,
which with the block's budgets of 6 cycles (request to ``fab_req``) and 3 cycles
(completion to GO) makes the 128 cycles. The goal then allows the whole
allocation-to-release time of an entry to reach 130 cycles (64 x 1,000 / 130 =
492), so the block's share is at most 11 cycles. The 9 cycles of the two
budgets leave about 2 for releasing the entry after GO and data, so the
granted-state write must not hold the entry longer than that.

7.2 Data buffers
~~~~~~~~~~~~~~~~

A ``fab_rdat`` credit returns over a loop of about 5 cycles (input register,
buffer, H2D register, credit register, the fabric's register). At one line
every two cycles that loop holds 2.5 lines, so 3 slots are needed. Two slots
would carry two lines every five cycles, 400 per 1,000 cycles, short of the
goal. Four slots are built in each direction, and ``d2h_data`` to ``fab_wdat``
has the same loop. The advertised credits of ``fab_rdat`` and ``d2h_data`` are
therefore 4.

7.3 Snoop tracker occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload reads new lines with the filter full, so every line makes one
back-snoop. A back-snoop holds its entry for the device's answer, at most 40
cycles, plus about 8 cycles of issue, response and write-back. At 0.5 lines a
cycle that is 0.5 x 48 = 24 entries of the 32, and at the 0.375 lines a cycle
of the chosen depth of 48 it is about 18. Write-backs are posted on
``fab_wdat`` and free their entry when they leave, so no fabric round trip is
held in the snoop tracker.

7.4 Reads mixed with evictions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Evictions take request tracker entries like reads. A DirtyEvict holds its entry
for the write-pull round trip, about 34 cycles when the device returns the data
24 cycles after GO_WritePull. With every read followed by one such eviction an
entry serves 128 + 34 cycles a line, and 64 entries give 64 x 1,000 / 162 =
395 reads per 1,000 cycles and as many evictions, or 296 at 48 entries. The
throughput goal is therefore measured on reads alone, and the mixed run
reports its own rate.

8. Memory change
----------------

The filter was first planned on four 256x128 macros, one set a row. The
current memory release withdraws the 256x128 shape, so the filter is rebanked
onto eight 256x64 macros. Each bank keeps its 256 rows and reads both of its
macros with the same row address in S0, and the two 64-bit words form the
128-bit set row that S1 compares. Both macros of a bank are written together
in S2. The access is a single read cycle in both cases, so the bank pipeline,
the snoop-miss latency and every port trace are unchanged.

The technology set-up of the flow builds the macro list from the platform and
drops fakeram_256x128, and no netlist may instantiate it. The change has two
required results.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Result
     - Check
   * - Trace comparison
     - The same testbench and seeds run on the rebanked RTL and on the RTL built
       with the filter row storage on a behavioural 256x128 model. The port
       traces are compared cycle by cycle and must be identical.
   * - Shape check
     - The synthesized and the final netlists hold only fakeram_256x64 and
       fakeram7_64x28 macros. The check is seen failing once on a netlist that
       holds fakeram_256x128.

9. Floorplan
------------

9.1 Zones
~~~~~~~~~

The floorplan follows the data flow from west to east in four zones.

The zone, band and payload coordinates were planned for a core of 200 x 133
um. The macro and pin scripts scale them to the frozen core of 233.55 x 157.68
um (section 16.2), by 1.168 in x and 1.186 in y. Scaled values are given in
die coordinates, in which the core starts at (3.672, 2.16) um. The macros keep
their size, so the frozen core leaves more room around the macro rows than the
plan. The zones are listed below in both frames.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - Zone
     - x, plan (um)
     - x, die (um)
     - Content
   * - Link
     - 0 to 25
     - 3.7 to 32.9
     - D2H input and H2D output registers, credit counters
   * - Middle
     - 25 to 85
     - 32.9 to 102.9
     - Data buffers, request queue, H2D arbitration. Both 64x28 macros at
       the zone's east edge. The snoop tracker's CAM in its region (section
       9.1.1) and the request tracker's CAM north of it. Register bank and
       AHB bridge at the south, near their pins
   * - Filter and trackers
     - 85 to 180
     - 102.9 to 213.9
     - North row banks 0 and 1, south row banks 2 and 3. Centre band (plan y
       42 to 91) with the request tracker's control and the filter arbiter
   * - Fabric
     - 180 to 200
     - 213.9 to 237.2
     - Fabric input and output registers, credit logic

The zones place the macros and pins. Global placement keeps one group of
cells in a region of its own: the snoop tracker's CAM (section 9.1.1). Every
other cell is placed without a fence. Run r22 fenced each unit in a region
sized from its cells at 40 to 48% (the trackers in full-height columns west
of the filter, the write buffer in the centre band, the read buffer at the
fabric edge, and in one variant the address bits of both CAMs in shared
slices). The trackers' own wires got shorter, but the total placement wire
grew by 8 to 35%, the trackers, which hold two thirds of the design's wire,
filled the west half at the density limit, and global-route overflow rose
from 33,617 to between 50,046 and 172,871. Holding only the 3,632 CAM row
registers west of the macro rows (run r23a) raised it from 24,722 to
143,870.

9.1.1 Snoop tracker CAM region
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Placed freely, the snoop tracker's 1,280 CAM row registers spread from x =
31 to 189 um (10th to 90th percentile, run r27a), with their compare logic,
across the centre band and over both macro rows, and the snoop engine's own
nets made 1,200 to 1,600 of the 2,800 to 4,200 nets across each cut east of
x = 120 um. Run r27a's global route of that placement overflowed by 2,074,
1,372 of it on M6, the only horizontal layer over the macro rows.

The region holds the CAM as the placement stage finds it in the netlist
(``scripts/place_regions.py``): the 1,280 row registers, the compare logic
that their outputs feed up to the next registers (the searches by the snoop's
line, the request tracker's search line, the victim line and the read's own
line, the read-out towards the fabric write address and the filter
update), the 96 registers that hold the snoop, own-line and victim matches,
and the 7 registers whose every load is in that logic. These are 10,346 cells
of 1,650 um2, a third of the snoop engine's cells and two fifths of its area.

- Size. At the placement density of 50% the cells need 3,300 um2. The box
  is 70 x 86 um, 6,013 um2 with no macro in it, so the CAM fills it to 27%.
  A box of 3,566 um2 (46%, run r27c) left an overflow of 29 with the clock
  rules dropped, but with them kept the router dropped 17 of them (the
  second table below). The first detailed routing pass left 97,955
  violations at 38% (r27) and 83,604 at 27% (r28c), as the third table
  below shows.
- Position. The box spans x = 12 to 82 um and y = 28 to 114 um in die
  coordinates, which the settings give directly and the script does not
  scale. It lies west of the two payload macros and ends 4 um short of
  their halo. South of it lies the snoop engine's control, which takes the
  match results and gives each entry its state. The request tracker's CAM
  is not fenced, and in run r28 the placer put it north of the box, at
  y = 120 to 140 um, west of the north macro row. The request tracker
  searches that CAM with the same request address and drives the request
  search of the box's CAM. Only the read-out and the fabric's search address
  cross the macro rows' span. The nets that leave the CAM eastwards rise to
  M6 in the gap before they cross the payload macros.
- Kept to global placement. The stage removes the region after global
  placement, so that repair buffers and the clock tree are placed freely.
- Check. The script fails when the pattern does not find 1,280 row registers
  or the region is filled above the placement density; ``make
  place-regions-selftest`` runs both bad cases.

Trials on the same floorplan (placement, then a global route with the
routing stage's reserves, no clock tree):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Overflow (M6)
     - Global-route wire
     - Cuts at x = 120 to 180 um
   * - r27a, no region
     - 2,074 (1,372)
     - 1,733,290 um
     - 3,171 to 4,169
   * - r27b, CAM in x 121 to 200, y 46 to 100 um
     - 3,773 (2,747)
     - 1,554,623 um
     - 3,490 to 4,292
   * - r27c, CAM in x 20 to 86, y 46 to 100 um
     - 29 (12)
     - 1,453,867 um
     - 2,296 to 3,196

With the CAM beside the filter (r27b) the request tracker's side of every
search crosses the macro rows' span; in the west (r27c) the snoop engine's
cells run from x = 30 to 138 um and its nets across x = 120 um fall from 1,641
to about 500.

With the clock tree built and every clock net keeping the tree's rule, the
global router drops the rule from one net at a time while overflow remains.
Where the box reached the payload macros' halo the overflow stood in the
column in front of the macros, and 17 rules had gone after 25 minutes:

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Trial (clock tree, rules kept)
     - Fill
     - Rules dropped
     - Final overflow
   * - r27g, x 20 to 86, y 46 to 100 um
     - 46%
     - 17, stopped
     - not reached
   * - r27h, x 16 to 82, y 44 to 100 um
     - 45%
     - 5
     - 39 on 16 edges
   * - r27i, x 12 to 82, y 40 to 102 um
     - 38%
     - 3
     - 34 on 12 edges
   * - r27j, x 16 to 82, y 40 to 104 um
     - 39%
     - 6
     - 18 on 5 edges

The rules dropped are those of CAM entries' gated clocks, whose nets run
inside the box. Run r27 took r27i's box, which lost the fewest rules.

Its detailed route's first pass left half of its violations in and beside
the box. A taller box (r28c) lowers the CAM's fill, and one site of padding
each side of every cell in global and detailed placement (r28d) gives the
router room at the pins:

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Run (clock tree, rules kept)
     - Fill
     - Global route overflow (rules dropped)
     - First routing pass
   * - r27, x 12 to 82, y 40 to 102 um
     - 38%
     - 33 on 9 edges (5)
     - 97,955
   * - r28c, x 12 to 82, y 28 to 114 um
     - 27%
     - 10 on 3 edges (2)
     - 83,604
   * - r28d, r28c with padding
     - 27%
     - 19 on 7 edges (3)
     - in run r28

The flow takes r28c's box with the padding.

9.2 Macro rows
~~~~~~~~~~~~~~

Each bank is a facing pair. The ways 0-1 macro is mirrored (MY) with its pins
east, a 14 um compare channel follows, and the ways 2-3 macro sits in R0 with
its pins west. The macros' pins are on their west edge in R0, so both macros of
a pair face the channel. Global placement fills each compare channel to at
most 70% through a partial blockage, which it removes afterwards, so that
compare logic may sit there while the pair's 256 read and write data wires
keep their tracks. A row holds two pairs, 4 x 16.72 + 2 x 14 = 94.9 um wide,
which fills the 95 um of the planned filter zone. In the frozen core the row
ends at the scaled x = 180 (213.9 um), so it spans x = 119.0 to 213.9 um and
leaves about 16 um of the 111 um zone free to its west. The backs of
neighbouring pairs abut. Each row is 42 um tall and lies flush with the
core's north or south edge, which leaves the centre band 133 - 2 x 42 = 49 um
tall in the plan and 157.68 - 84 = 73.7 um tall (y = 44.2 to 117.8 um) in the
frozen core. Both 64x28 macros are mirrored (MY) with their pins east, at
x = 87.2 um and y = 62.6 um (snoop tracker) and 86.4 um (request tracker).

The macros block M1 to M4 only. The 1,024 data bits that cross the east zone
therefore run on M6 over the macro rows (84 um at a 0.064 um pitch, about 1,300
tracks) and on M4 and M6 in the centre band (49 um at 0.048 and 0.064 um, about
1,800 tracks, or about 2,700 over the 73.7 um of the frozen core). M6 over the
macro rows carries no power strap. Only the M6 landings of the via stacks from
M5 to M8 remain there, and they block 210 of the 654 M6 tracks over a macro
(run r16). With M8 straps of 1.6 um over the macros the landings blocked 396,
which left the crossing short of tracks at the west end of the north row (run
r15).

9.3 Pins
~~~~~~~~

The pins are placed by edge as follows. The capacity counts every second
track of the pin layers of that edge along the frozen core.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 16 16

   * - Edge
     - Ports
     - Pins
     - Layers
     - Capacity
   * - West
     - ``d2h_*``, ``h2d_*``
     - 1,222
     - M4, M6
     - about 2,870
   * - East
     - ``fab_*``
     - 1,254
     - M4, M6
     - about 2,870
   * - South
     - ``ahb_*``, ``scan_*``, ``test_mode``, ``hclk``, ``rst_n``,
       ``hrst_n``, ``clk`` at the southwest corner
     - 124
     - M5
     - about 2,430

The south pins are all on M5 and span x = 4.2 to 232.4 um. ``clk``, ``hclk``,
``rst_n`` and ``hrst_n`` sit at the southwest corner (x = 4.2 to 7.2 um), where
the root port's clock spine arrives. The AHB pins lie in x = 33.1 to 73.5 um,
facing the register bank, with the scan pins of chain 15 west of them and
``scan_en`` and ``test_mode`` east of them. The scan pins of chains 0 to 14
spread from x = 80.7 to 232.4 um, most of them under the south macro row, so
that each chain starts and ends under its own strip (section 13).

10. Clocking
------------

The clock root is at the southwest corner, at the root port's clock spine, and
the tracker and filter lie toward the east. Both trees are built by one run of
the tree builder on M4 to M7. It takes a BUFx24 root buffer and BUFx4 to
BUFx16f buffers, clusters the sinks in groups of at most 20 within 30 um, and
applies its double-spacing rule to the upper half of the tree's levels. The
builder treats the clock gates as macros, so ``clk`` gets a tree to the gates
and a register tree to the ungated registers, balanced against each other.
That balance is coarse, and gated registers arrived 30 to 110 ps early. The
stage therefore puts BUFx4 delay buffers ahead of the clock pin of each gate
whose registers arrive on average more than 10 ps ahead of the midrange of the
ungated registers, one for each 20 ps of the gap, in up to six rounds. The
SRAM clock pins are taken off before the tree is built. Afterwards each is hung
on the nearest leaf net of the register tree, within 40 um, so that the
macros' clock arrives with their registers.

Insertion is planned at 300 ps against the cap of 350 ps, and skew within the
cap of 80 ps. Both are measured by the project's own script over every sink,
macros included. In run r28 the tree stage measured 341.7 ps and 35.3 ps at
SS, within both caps, and the routed and extracted design 565.2 ps and
139.4 ps, over both (listed in ``signoff/pending``). ``hclk`` drives only
the AHB bridge, a small tree near the south pins.

Clock gates are ICGx1 cells behind the wrapper, with SE tied to ``test_mode``
OR ``scan_en``. The netlist of run r28 holds 107, listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Unit
     - Gated registers
     - Gates
   * - Request tracker
     - Each CAM row (48), each slot of the ``d2h_req`` queue (8)
     - 56
   * - Snoop engine
     - Each CAM row (32), each slot of the ``fab_snp`` queue (8)
     - 40
   * - Write data
     - Each buffer slot (4), the output register
     - 5
   * - Read data
     - Each buffer slot (4), the output register
     - 5
   * - Register bank
     - The event counters
     - 1

10.1 Crossings
~~~~~~~~~~~~~~

The clock-domain crossings are the AHB handshake (request level, acknowledge
level, and the address and data held stable under them) and the clk domain's
reset status. Each level passes a two-flop synchronizer behind the wrapper, and
the data under it is captured only while the synchronized level enables it.
The SDC bounds each crossing with ``set_max_delay`` of one ``clk`` period and a
hold false path, because the data under a level is stable for several cycles
before it is used. The bridge launches address and data at the same ``hclk``
edge as the request, so this bound is what lets them settle before the
synchronized request enables their capture. The reset pins have a bound of
their own, and section 12 lists it with the other timing exceptions.

The crossings and the scheme that the sign-off configuration gives each are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Signal
     - Launch
     - Capture
     - Scheme
   * - Request level
     - ``bridge_req`` (``hclk``)
     - ``u_regs.u_req_sync`` (``clk``)
     - synchronizer
   * - Address, direction, write data
     - ``bridge_addr``, ``bridge_write``, ``bridge_wdata`` (``hclk``)
     - CTRL, ``regs_rdata``, counters and their clock gate (``clk``)
     - qualified by the synchronized request
   * - Acknowledge level
     - ``regs_ack`` (``clk``)
     - ``u_bridge.u_ack_sync`` (``hclk``)
     - synchronizer
   * - Read data
     - ``regs_rdata`` (``clk``)
     - ``ahb_hrdata`` (``hclk``)
     - qualified by the synchronized acknowledge
   * - Reset status
     - ``clk_in_reset`` (``clk``)
     - ``u_bridge.u_clk_reset_sync`` (``hclk``)
     - synchronizer
   * - ``rst_n``
     - pin, asynchronous
     - clear pins of ``u_rst_sync.meta_reg`` and ``stable_reg`` (``clk``)
     - reset, functional mode
   * - ``hrst_n``
     - pin, asynchronous
     - clear pins of ``u_hrst_sync.meta_reg`` and ``stable_reg`` (``hclk``)
     - reset, functional mode

11. Power grid
--------------

M1 and M2 carry the cell rails. M5 straps cover the whole core, at half
density west of the payload macros, M6 straps run outside the macro rows, and an M8 (horizontal) and M9 (vertical) mesh is the
main distribution. M8 is denser over the 256x64 macros, and M9 is uniform over
the core. Over every macro the M5 straps reach its M4 pins. Over the 256x64
macros they also rise to M8 through via stacks, while the 64x28 macros are
joined at M5 only. There are no M6 straps over the macro rows, and signals
stay on M1 to M7.

The grid's straps are listed below as width, spacing and pitch in um.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Layer
     - Strap
     - Note
   * - M5, west of die x = 87.7 um
     - 0.12, 0.072, 5.4
     - half the former density, since run r31
   * - M5, from die x = 87.7 um east
     - 0.12, 0.072, 2.7
     - reaches the macros' M4 pins
   * - M6
     - 0.288, 0.096, 5.4
     - outside the macro rows
   * - M8, core
     - 0.6, 0.4, 3.6
     - 1.6, 0.4, 10.8 up to run r32
   * - M8, over the 256x64 macros
     - 0.6, 0.4, 5.4
     - 0.8 um wide up to run r32
   * - M9
     - 2.0, 0.4, 4.8 (1.6, 0.4, 5.4 up to run r28)
     - bump feeds; widened in run r29 on the placed estimate

Every M5 strap reaches the rails through a via stack at each crossing of a
rail of its net, and each stack puts an M3 and an M4 pad among the signal
tracks. West of the payload macros no macro needs the straps, and there the
stacks stand at half the density, which left 10.8% fewer violations after the
first routing pass on r30's tree (trial r30d) with the same placed IR
estimate. From the payload macros east a second set of straps, half a pitch
over, keeps the 2.7 um pitch that the macros' M4 supply pins need (trials
r30a and r30c).

Each M5 to M8 stack lands on M6 across the width of its M8 strap. Over the
macros these landings are the only M6 obstruction, so the M8 straps there are
kept narrow. The kit's deck allows M6 at most 0.64 um wide across a shape
(rule M6.W.2), and the landings under the 1.6 um core straps and the 0.8 um
macro straps broke it at 456 places in r31 and r32. Since the trials after
run r32, every M8 strap is 0.6 um wide: in the core at a 3.6 um
pitch (1.6 um at 10.8 um before), over the filter macros at 5.4 um as
before. Every landing is then 0.6 um tall, and the placed IR estimate on
r32's placement reads 2.25% and 1.73% against 2.27% and 1.83% with the
former straps (trials r33b and r33c in the record of run r32); the
landings block about 11% of the M6 tracks over the macros (15% at 0.8 um).

The eight 256x64 macros draw 8 x 2.5 = 20 mW in the two rows of 95 x 42 um,
about 8,000 um2, which is 2.5 W/mm2. The two 64x28 macros add 2 mW. IR drop is
therefore the risk over the rows. The project's first estimate put the drop
there at about 4.2%, against the limit of 3% per rail. The grid is fed at
points across the bump pads on M9, assuming a staggered 40 um bump pitch with
16 um pads (to be confirmed by the integrator), with the SRAM powers above. IR
is estimated on the placed database before the outline is frozen. On the
placed database of run r16 the estimate was 2.78% on VDD and 2.62% on VSS
(``make ir-estimate``, default activity, SRAMs at their planned powers).

The sign-off run r28 read 3.031% on VDD and 3.154% on VSS at the filter
macros, over the limit on both rails. Run r29 then widened the M9 straps to
2.0 um at a 4.8 um pitch, which lowered the placed estimate on r28's placement
from 2.66% and 2.69% to 2.28% on VDD and 1.81% on VSS. The bump feed points
were regenerated for the new M9 pitch. The sign-off run r30 read 2.369% on
VDD and 2.441% on VSS (17.1 mV) at 71.4 mW on the routed design with the
new grid, within the limit on both rails.

12. Resets and modes
--------------------

``clk`` is the main clock, and ``hclk`` drives only the AHB bridge. The register
bank sits on ``clk``, so a reset of hclk alone never changes a setting.

Each reset is synchronized in its own domain by two flops (DFFASRHQNx1, not
scan flops) that the pin clears directly. A domain is thus in reset as soon as
its pin is low, and it leaves reset two edges after the pin is first sampled
high. The rest of the logic uses the synchronized reset synchronously, because
no ASAP7 scan flop has an asynchronous reset; the AHB bridge's two flops
below are the only others that a pin clears. In ``test_mode`` the
synchronizer is bypassed by the pin.
``rst_n`` is the port's reset. It is asserted with the link layer's reset
(link down, device cache invalidated) and with the fabric port's reset of the
credits, tags and snoops it holds for this agent, while ``hclk`` and ``hrst_n``
carry on. After ``rst_n`` the filter control writes every row of all eight
macros to zero for 256 cycles, and no credit is returned before that ends.
The link layer and the fabric port return their own first credits only after
the block's first return, since neither can see the edge at which the
synchronized reset releases the block's credit counters.
While the clk domain is in reset the AHB bridge answers every access with
ERROR, and the clk side ignores a request level that was already high when its
reset ended. The bridge's address and data registers have no reset, because
the request level qualifies them. At the first ``hclk`` edge at which
``hrst_n`` is low the bridge raises no request, drops an access not yet issued
and does not load its write data register. An address phase sampled with
``hrst_n`` high is kept while the synchronized reset still holds, and then
completes or ends with ERROR. The bridge's record of such address phases is
two flops that the ``hrst_n`` pin clears directly (DFFASRHQNx1, not scan
flops), as it clears the synchronizer, so that the record holds only
address phases sampled after the pin rises and is clear from the first
power-up reset on. That structure fails sign-off's crossings check, which
takes a raw reset into synchronizer chains only, while the record's first
flop also feeds the phase logic; the pin's release of that flop is not
timed against an address phase sampled at the first edge with the pin
high. It is listed as open in the README. After ``hrst_n`` the bridge takes no new access
until the synchronized acknowledge reads low. The exact timing is in the
interface document, section 13.

The two modes are the following.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Mode
     - ``test_mode``, ``scan_en`` by case analysis
     - Clocks
     - Timing
   * - ``func``
     - 0, 0
     - ``clk`` 1.111 ns, ``hclk`` 2.5 ns
     - Port budgets, crossings bounded by one clk period
   * - ``shift``
     - 1, free
     - both 10 ns
     - Every port at 30% of the period, ``scan_en`` included and timed at the
       shift period against its budget, crossings still bounded at 1.111 ns

Placement and routing read a third constraint set, ``flow``, with the
functional clocks and port budgets. It holds ``test_mode`` at 0 and leaves
``scan_en`` free, so that timing repair also sees the shift paths into the
scan inputs and fixes their hold. The timing models are built with a fourth
set that repeats the functional clocks, case analysis and the crossing and
reset exceptions, without port delays or derates.

Every timing exception of the constraints is listed below with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Exception
     - Sets
     - Reason
   * - ``set_max_delay`` 1.111 ns with ``-ignore_clock_latency`` and a hold
       false path, between the crossing registers of ``clk`` and ``hclk``
     - every set
     - Each level enters a two-flop synchronizer, and the data under it is
       held stable while the level is up (section 10.1). The bound is a
       fixed 1.111 ns, so in ``shift`` it is tighter than the period.
   * - ``set_max_delay`` 1.111 ns with ``-ignore_clock_latency`` from
       ``rst_n`` and ``hrst_n``
     - all but ``shift``
     - Both pins are asynchronous and clear the two stages of their
       synchronizers. ``hrst_n`` is held to the ``clk`` period as well, which
       is shorter than its own. In ``shift`` the pins drive the flops through
       the bypass and are timed from the tester like any other input.
   * - Hold false path from ``rst_n`` and ``hrst_n``
     - ``func``, timing models
     - The pins are asynchronous in functional operation. The flow keeps
       the hold check, because ``shift`` times the pins from the tester into
       the synchronizers' first stage.
   * - ``set_case_analysis`` 0 on ``test_mode``
     - ``flow``
     - With ``test_mode`` free, the reset bypass made ``rst_n`` a 1.111 ns
       path into every flop, which sign-off times only at the shift period.
   * - False paths from ``clk`` to ``hclk`` and from ``hclk`` to ``clk``
       through ``test_mode`` and ``scan_en``
     - ``flow``
     - The test inputs carry an input delay on each clock, so a launch on
       one clock captured by the other is not a real path.
   * - ``set_max_delay`` 7 ns from ``test_mode`` and ``scan_en``
     - ``flow``
     - ``func`` holds both at 0, and ``shift`` holds only ``test_mode`` at 1,
       so ``scan_en`` is timed there at the 10 ns period against its budget
       of 30% of the period. The flow bounds both by the shift period less
       that budget and keeps their hold check. Timed at 1.111 ns, the
       ``scan_en`` tree to every flop became a false critical path after
       placement.
   * - Cell derate 0.90 early and 1.10 late on fakeram_256x64 and
       fakeram7_64x28
     - ``func``, ``flow``, ``shift``
     - The macros have only a typical view, which is used at every corner,
       so they get twice the 5% margin of the cells.

The project's SDC check reads each set on the synthesized netlist in CI. It
holds at 0 the SE pin of every clock gate that the case analysis sets to 1,
as ``shift`` does. OpenSTA passes no rising edge through a gate whose SE is
held at 1, which would leave the flops behind it untimed, and with SE at 0 the
clock still reaches them through the enable. The hold is made in the check's
own session and is not part of any constraint set.

13. Scan
--------

Full scan is inserted after synthesis in 16 chains, stitched by placement.
Chains 0 to 14 are on ``clk`` and chain 15 is on ``hclk``, so no chain crosses a
domain, and no chain ends on the first stage of a synchronizer. The scan flop is
SDFHx1, which has only a QN output, so the chains invert. The placed design
of run r28 has 15,271 scan flops, and the project's scan shift check traced
all 16 chains on its final netlist. The 62 scan flops of the ``hclk`` domain
fill chain 15, and each clk chain holds 1,013 or 1,014 flops, which takes
10.14 us to load at 100 MHz. Run r09 had 15,156 scan flops on the earlier
netlist. The unit table's estimate of about 150 bridge flops was high.

Each clock's flops are cut into strips of equal count from west to east, one
strip a chain, and each strip is walked up and down columns about 3 um wide.
Within each run of 32 flops of that walk, the flops of one clock net (one
clock gate's branch, or the ungated tree) are taken together. A shift path
between two branches of the tree needs hold buffers of about the skew between
them, so fewer such paths need fewer buffers. On the placement of RTL 99c22ab
the runs cut the joins between clock nets from 7,261 to 2,531 for 16,300 um
more scan wire (43,742 um), and the hold buffers after the clock tree from
8,044 to 4,589 (run r15).

14. Sizes and margins
---------------------

14.1 Cell estimate
~~~~~~~~~~~~~~~~~~

The first estimate took the flop count of section 2 and a mean for the rest,
with the footprints of the ASAP7 library.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Item
     - Count
     - Area each (um2)
     - Area (um2)
   * - Scan flops (SDFHx1, 1.35 x 0.27 um)
     - 11,000
     - 0.36
     - 3,960
   * - Other cells
     - 39,000
     - about 0.10
     - 4,040
   * - Cells
     - 50,000
     -
     - 8,000
   * - fakeram_256x64 (16.72 x 42.0 um)
     - 8
     - 702.2
     - 5,618
   * - fakeram7_64x28 (14.63 x 6.0 um)
     - 2
     - 87.8
     - 176
   * - Macros
     - 10
     -
     - 5,794
   * - Total
     -
     -
     - 13,794

The mean of 0.10 um2 for the other cells lies between a NAND2xp33 (0.058 um2)
and an ICGx1 (0.26 um2). The tap cells, one 0.029 um2 cell about every 25 um
of each 0.27 um row, add about 150 um2 and are inside the rounding.

The 11,000 flops are the sum of the unit sizes in section 2 without the fabric
registers, plus the entry state of both trackers. The fabric registers (about
1,250), the queues behind the 8-credit inbound channels (about 1,200) and the
four filter pipelines (about 1,000) are not in it. At the same 50,000 cells
that is about 14,500 flops and 8,900 um2 of cells, so the core would grow to
about 206 x 137 um at 52%, or reach about 55% at 200 x 133 um. The outline is
fixed from the measured area, so the estimate decides only the zone widths of
section 9 until then.

The estimate was too low. At ``TRACKER_DEPTH`` = 48 the flat synthesis gives
82,299 standard cells and 11,136 um2. The breakdown by unit below was produced
by ``make synth-units`` on the sources of commit 2413524, whose RTL (99c22ab)
and synthesis settings (e6c8733) are those of run r21. The command keeps the
settings of the flat synthesis, but each instance of ``cxlha`` stays a module
of its own, and inside each unit the comparisons between two signals, the
adders and the counters are mapped as a submodule, so that their cells can be
counted. Comparisons with a constant are decoders and count as logic, as do
tie cells.

.. list-table::
   :header-rows: 1
   :widths: 22 10 9 10 11 11 12 15

   * - Unit
     - Flops
     - Clock gates
     - Logic
     - Buffers, inverters
     - Adders, compare
     - Standard cells
     - Area (um2)
   * - Snoop engine (``u_snoop``)
     - 3,851
     - 40
     - 14,305
     - 5,522
     - 8,944
     - 32,662
     - 4,090.7
   * - Request tracker (``u_tracker``)
     - 4,414
     - 56
     - 10,587
     - 4,933
     - 5,961
     - 25,951
     - 3,496.4
   * - Snoop filter (``u_sf``)
     - 1,234
     - 0
     - 6,909
     - 2,905
     - 969
     - 12,017
     - 1,385.0
   * - Write data (``u_write_data``)
     - 2,742
     - 5
     - 3,093
     - 1,605
     - 16
     - 7,461
     - 1,197.1
   * - Read data (``u_read_data``)
     - 2,659
     - 5
     - 2,856
     - 1,467
     - 12
     - 6,999
     - 1,142.6
   * - Register bank (``u_regs``)
     - 269
     - 1
     - 646
     - 377
     - 546
     - 1,839
     - 242.0
   * - Credit units (12)
     - 58
     - 0
     - 272
     - 118
     - 214
     - 662
     - 77.3
   * - AHB bridge (``u_bridge``)
     - 96
     - 0
     - 211
     - 150
     - 0
     - 457
     - 58.3
   * - Reset synchronizers (2)
     - 4
     - 0
     - 4
     - 2
     - 0
     - 10
     - 1.6
   * - Top level's own cells
     - 0
     - 0
     - 3
     - 16
     - 0
     - 19
     - 1.4
   * - Sum of the units
     - 15,327
     - 107
     - 38,886
     - 17,095
     - 16,662
     - 88,077
     - 11,692.5
   * - Flat synthesis (``make synth``)
     - 15,201
     - 107
     - 51,606
     - 15,385
     - in the logic
     - 82,299
     - 11,135.8

The ten macros add 5,654.3 um2 by the synthesis library. The sum of the units
is 5,778 cells (7.0%) above the flat netlist. 3,718 of them come from the unit
boundaries, across which the synthesis no longer removes constant and unused
logic (126 flops among it), and 2,060 from mapping the comparators apart from
the logic that uses their results (86,017 cells without that split). A unit's
share is therefore good to about 7%.

The size drivers of section 2 are set against the measured units below, at 48
entries. Compared bits are the bits of the comparisons between two signals.

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 18 12 16

   * - Unit
     - Planned flops
     - Flops
     - Planned compared bits
     - Compared bits
     - Standard cells
   * - Request tracker
     - 1,920 in the CAM and the entry state
     - 4,414
     - 3,840 (2 x 48 x 40)
     - 3,946
     - 25,951
   * - Snoop engine
     - 1,280 in the CAM and the entry state
     - 3,851
     - 3,840 (3 x 32 x 40)
     - 6,144
     - 32,662
   * - Snoop filter
     - about 1,000, outside the 11,000
     - 1,234
     - 512 (4 x 128)
     - 550
     - 12,017
   * - Data path, both directions
     - about 4,200
     - 5,401
     - 0
     - 8
     - 14,460
   * - Register bank
     - about 600
     - 269
     - 0
     - 0
     - 1,839
   * - AHB bridge
     - about 150
     - 96
     - 0
     - 0
     - 457
   * - Link and fabric registers, inbound queues
     - about 3,650, of which 1,200 in the 11,000
     - inside the units
     -
     -
     -

The flops come to 15,327 against the 11,000 of the estimate, or 14,500 with the
registers that it left out. The CAMs hold exactly the planned 48 x 40 and
32 x 40 flops. Beside its CAM the request tracker holds 2,494 flops, mainly 21
bits of state in each entry (1,008), the request queue (8 x 58), the table of
allocations in flight (8 x 62) and seven 40-bit pipeline address registers.
Beside its CAM the snoop engine holds 2,571, mainly 41 bits of state in each
entry (1,312), the ``fab_snp`` queue (8 x 52), the four lookup slots and five
40-bit address registers. Each data direction has a 512-bit output register
behind its four slots, 1,024 flops that the data path estimate did not count.
The register bank (seven 32-bit counters) and the bridge are smaller than
planned.

The other cells come to 67,098 in the flat netlist against 39,000 planned, 4.4
a flop against 3.5. Most of the difference is in the two trackers and the
filter, with 4.9, 7.5 and 8.7 other cells a flop, for the following reasons.

1. A compared bit costs about 1.5 cells. The snoop engine searches its CAM
   from four ports, not three, because the line of a new read is also
   searched for back-snoops. It has 15 more 40-bit comparisons (lookup slots,
   queue and port bypasses) and 76 entry-index comparisons of 5 and 6 bits.
   Its 6,144 compared bits and 17 small adders make 8,944 cells, against
   about 5,800 for the three planned ports.
2. Every entry decodes the indexes of the events that can reach it. The
   request tracker has 928 comparisons with a constant (4,959 bits), the
   snoop engine 525 (2,295 bits), and both read entry fields back by index.
3. The filter serves three ports with four banks. Each bank selects its
   operation from the ports, takes the S2 row in place of the macro data,
   rebuilds the 128-bit row for the write and picks the victim, and each port
   merges the results of the four banks. These are about 2,800 multiplexed
   bits, so the 1,234 flops of the filter carry 6,909 cells of logic.
4. The ABC script maps for least delay, with a second restructuring round. A
   512-bit read from four slots in the data path takes five cells and an
   inverter a bit, against three for two AO22 and an OR2.
5. The estimate has no budget for buffers and inverters, which are 15,385
   cells of the flat netlist. The ABC script splits every net of more than
   ten loads into a buffer tree (7,321 buffers, most of them with ten loads),
   and 6,627 inverters follow flops, because the flops of the library have
   only a QN output.

Two changes of the synthesis followed from this breakdown (run r22). ABC now
maps for an output load of 1 fF in place of 4 fF, which had put a lone buffer
between a gate and a flop's D pin 438 times (81,854 cells). It also maps
once, because the second restructuring round of item 4 duplicated 8,181 cells
of logic, and their wires raised the global-route overflow of the same
placement trial from 21,006 to 58,418. Mapped once, the block synthesizes to
73,673 standard cells (15,201 flops, 10,699 um2), with 42 to 54 ps less slack
on the request tracker's read select before placement.

The planned size is corrected to the measured one. At ``TRACKER_DEPTH`` = 48,
the lowest accepted depth, the two-round synthesis gave 82,299 standard cells
(15,201 flops, 11,136 um2). Placement adds 8,075 cells, mainly 2,548 port
buffers, 500 scan enable buffers and 4,999 buffers of the design repair, for
90,374 placed standard cells. The clock tree stage adds 6,445 more, of which
1,330 are clock tree buffers and 5,016 hold buffers, for 96,819 (run r21). With
the one-round netlist the block holds 88,832 standard cells after the clock
tree stage (run r23), and 87,572 with the search address copies of run r24
(73,937 synthesized, 15,281 flops). That netlist is the current one. Run r27
held 90,666 standard cells after the clock tree stage, 7,506 of them hold
buffers, and the placed standard cells of run r28 cover 13,863 um2. The
planned size therefore stands at 73,937 synthesized and about 91,000 standard
cells after the clock tree, against the ceiling of 100,000 in the sign-off
limits.

14.2 Core
~~~~~~~~~

At 52% utilization (cells, taps and macros over the core) the core area is
13,800 / 0.52 = 26,540 um2. A 1.5:1 rectangle of that area has a height of
sqrt(26,540 / 1.5) = 133.0 um and a width of 199.5 um, so the core is about
200 x 133 um. The height holds two macro rows of 42 um and a 49 um centre band,
and the width holds the 95 um filter zone with 105 um for the link, middle and
fabric zones. The outline is fixed at RTL freeze from the measured area, not
from this estimate (section 16.2).

14.3 Margins
~~~~~~~~~~~~

The main margins are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Quantity
     - Planned
     - Limit or capacity
   * - Snoop miss latency
     - 5 cycles, 6 while a request has priority
     - 6 cycles
   * - Throughput at 48 entries
     - 375 lines per 1,000 cycles
     - goal 367.5
   * - Data buffer slots
     - 4
     - 3 needed
   * - Snoop tracker, workload at 48 entries
     - about 18 entries
     - 32
   * - Filter bank load
     - 0.5 of its cycles
     - 1
   * - Pins on the east edge
     - 1,254
     - about 2,870 (2,420 at 200 x 133 um)
   * - Core utilization at 200 x 133 um
     - 52% (estimate), about 55% with the registers of 14.1, 65% with the
       cell area synthesized at 64 entries (section 16.1)
     - fixed at RTL freeze
   * - Core utilization at 233.55 x 157.68 um (frozen)
     - 50.60% at placement (padded placement, CI run at 6a618a9)
     - 52 +- 1%
   * - Data crossing tracks
     - 1,024 bits
     - about 4,000 tracks (3,100 at 200 x 133 um)
   * - Clock insertion
     - 300 ps (341.7 ps at the tree stage and 565.2 ps routed, r28)
     - 350 ps
   * - IR drop over the macro rows
     - 2.369% VDD and 2.441% VSS at sign-off on the M9 grid of run r29
       (r30), against 3.031% and 3.154% on the former grid (r28)
     - 3% per rail

15. Timing budgets
------------------

The targets hold at the SS corner (0.63 V, 100 C) with 5% OCV, and hold is also
checked at FF. A cycle of ``clk`` at 1.111 ns leaves room for about 12 to 14
gate levels, so the pipelines above register every port and split the compare
from the write.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Budget
     - Value
     - Left to the block
   * - Link-layer ports (abutted)
     - 390 ps of 1,111 ps
     - 721 ps less 30 ps setup uncertainty
   * - Fabric ports (across a channel)
     - 555 ps of 1,111 ps
     - 556 ps less 30 ps setup uncertainty
   * - AHB ports
     - 1.1 ns of 2.5 ns
     - 1.4 ns less 30 ps setup uncertainty
   * - Setup and hold uncertainty
     - 30 ps, 8 ps
     -
   * - ``clk`` insertion delay
     - at most 350 ps
     - planned 300 ps
   * - ``clk`` skew
     - at most 80 ps
     -
   * - SLVT cells
     - at most 28% of cells
     - LVT unrestricted
   * - Static IR drop
     - at most 3% per rail
     -
   * - Crossings between ``clk`` and ``hclk``
     - ``set_max_delay`` 1.111 ns
     - hold false path

The filter's S1 path starts 218 ps after the edge by the typical-only macro
model, so the SS figure is an estimate until the macro is characterized at that
corner.

16. Sizing parameter
--------------------

``TRACKER_DEPTH`` sets the request tracker's entries, and it moves the size more
than any other parameter. It was planned at 64, and 48 to 64 are accepted. It
is set from the first synthesis to the accepted value that comes nearest
50,000 placed cells. The bench reads it from the RTL package and prints it, so
the throughput goal follows the chosen depth.

16.1 Measured count
~~~~~~~~~~~~~~~~~~~

The first synthesis, at ``TRACKER_DEPTH`` = 64, gave the counts below. The
flops, buffers, inverters and clock gates are part of the standard cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Count
     - Area (um2)
   * - Standard cells
     - 86,685
     - 11,564
   * - Flops
     - 15,546
     -
   * - Buffers
     - 7,594
     -
   * - Inverters
     - 8,324
     -
   * - Clock gates
     - 123
     -
   * - Macros
     - 10
     - 5,654

The macro area is the figure of the synthesis library, against the footprint
of 5,794 um2 in section 14.1. The 86,685 cells are well above the plan's
50,000, so the depth is set to 48, the lowest accepted value, which comes
nearest 50,000. The outline of section 14.2 was sized for 8,000 um2 of cells,
and it is fixed from the area measured at 48. Section 14.1 gives the count at 48
by unit and the planned size that follows from it.

The throughput goal scales with the depth. 48 entries over a 128-cycle round
trip give 375 lines per 1,000 cycles, and the goal asks 98% of that, 367.5
(section 7.1). The figures at the chosen depth are the following.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Chosen ``TRACKER_DEPTH``
     - 48
   * - Synthesized cells at 48
     - 73,937 standard cells, 10,734 um2 (one-round synthesis, since run
       r24). The two-round synthesis of run r21 gave 82,299 and 11,136 um2,
       by unit in section 14.1
   * - Placed cells at 48
     - 90,720 standard cells and 13,863 um2 in the final database of run
       r30 (90,666 after the clock tree in run r27). Run r21 had 90,374 before the
       tree and 96,819 after it, and 5,043 taps
   * - Throughput goal at 48
     - 367.5 lines per 1,000 cycles
   * - Core area and outline
     - Core 233.55 x 157.68 um, die 240.894 x 160.596 um, fixed at RTL
       freeze (section 16.2)

16.2 RTL freeze
~~~~~~~~~~~~~~~

The RTL is frozen at commit 99c22ab. From then on an RTL change needs a reason
from a report, a review or a failing test, named in its commit message. At
freeze the placed design of run r12 holds the areas below, and the outline is
fixed from their sum.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (um2)
   * - Standard cells, scan flops and repair buffers included
     - 90,609
     - 13,201.7
   * - Taps
     - 5,043
     - 147.1
   * - Macros
     - 10
     - 5,793.5
   * - Sum
     -
     - 19,142.3

At 52% utilization the sum needs a core of 19,142.3 / 0.52 = 36,812 um2. A
1.5:1 rectangle of that area is 235.0 x 156.7 um. Rounded to whole steps of
2.16 um (eight rows) in height and to the site in width, the core is
233.55 x 157.68 um at (3.672, 2.16) um, and the die is 240.894 x 160.596 um
(38,687 um2, aspect 1.5000). These numbers stand in the floorplan settings
since run r22, so that a netlist change no longer moves the outline, and the
floorplan check holds the placed die and core to them. The sign-off limits
hold the die area between 38,300 and 39,100 um2 and the aspect between 1.49
and 1.51. Clock tree and hold buffers come on top of this area and are not
part of the outline.

The one-round synthesis of run r22 took about 8,600 cells out after the
outline was fixed, and the padded placement then used 50.2% to 50.8% of the
core (runs r24 to r36), under the band of 52 +- 1% that the floorplan check
holds. The RTL of 6b52930 (fair filter bank arbitration, snoop responses
ahead of miss answers, a pick of their own for read grants) brought cells
back: run r38 (76,306 cells after synthesis) placed at 51.25%, and the
floorplan check passes on it. The core stays as frozen.

17. Verification plan
---------------------

The specification and then a reference model come before the RTL. The
self-checking top-level testbench is written from the interface document by an
engineer other than the RTL's author. The verification items are the following.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Content
   * - Reference model
     - A transaction model of the ports, filter and trackers, built from the
       interface document, which predicts every port transfer or the set of
       allowed orders.
   * - Protocol model check
     - Two Murphi models run by ``make model`` before the coherence RTL. One
       models the messages between device, block and fabric with one line pair
       colliding in a one-way set. The other models a filter bank pipeline
       with the tracker CAM cycle by cycle. Results are in section 18.
   * - Testbench runs
     - Twelve runs: ``test=workload`` (throughput and activity for power),
       ``test=snoop_miss``, ``test=snoop_hit`` (host snoops of lines held
       shared, exclusive and modified), ``test=conflict``,
       ``test=victim_full``, ``test=ordering``, ``test=reset_clk``,
       ``test=reset_hclk`` (``hrst_n`` during accesses, and accesses of
       size 2 and of other sizes at the first edges with ``hrst_n`` high),
       ``test=regs`` (register accesses, errors and
       credits), ``test=mixed``, ``test=random`` (reads, evictions, snoops
       and stalls drawn from a seed) and ``test=contracts`` (the neighbours'
       credit start after ``rst_n`` and reads completed just after the answer
       to a snoop ordered ahead of them). The conflict run ends with window
       sweeps of a host snoop of a line that the device holds modified,
       across each cycle from 8 before to 20 after the read that takes the
       line as a victim, and from 8 before to 12 after a DirtyEvict of the
       line, the latter also with ``h2d_req`` short of credit. Each
       counterexample of the model check becomes a test. The device and
       fabric models check their own side of the contracts of the interface
       document, section 9.
   * - Mutants and coverage
     - Mutants from the first landing whose testbench passes, with survivors
       answered by better tests. Coverage from RTL freeze on.
   * - Trace comparison
     - Section 8.
   * - Shape check
     - Section 8.
   * - Project scripts
     - A scan shift simulation through every chain, a short four-state
       simulation in which no control output is unknown after reset, flat
       timing, and each target that the sign-off command does not measure
       (clock insertion and skew over every sink, SLVT share).
   * - CI
     - ``signoff run --only lock,design,bench``, the flow through global
       placement, ``signoff run --early`` on the placed database, and the
       check of the placed design against the floorplan and scan targets.
   * - Sign-off
     - ``make signoff`` rebuilds the block from a clean checkout to GDS and runs
       ``signoff`` and the project's scripts. The block is signed off when that
       run gives SIGNOFF PASS and the scripts pass.

17.1 Coverage
~~~~~~~~~~~~~

Coverage is measured by ``signoff run signoff/cxlha.toml --only coverage``
over the twelve bench runs. It counts every line of ``rtl/`` and both arms of
every branch, each module once however many instances it has, and asks 90% of
each. The figures of run r10 are given below, before and after the runs were
extended.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bench commit, RTL commit
     - Lines
     - Branches
     - Points left out
   * - 69d2c2b, 69d2c2b
     - 99.45% (1,257 of 1,264)
     - 99.28% (553 of 557)
     - none
   * - 5f30b41, a2cd3da
     - 100% (1,273 of 1,273)
     - 100% (562 of 562)
     - 2, test mode

Three gaps were reached by new stimulus. Each stimulus has its own check, and
each check was seen to fail on a copy of the RTL in which the covered branch
was broken. They are the following.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Gap
     - Stimulus
     - Check
   * - AHB bridge, clk reset seen while waiting for the acknowledge
     - ``test=reset_clk``: ten CTRL reads, with ``rst_n`` falling one clk
       cycle later each time from the read's address phase on
     - A read sampled after ``rst_n`` fell ends with ERROR, one that completes
       carries CTRL's value, both outcomes occur, and the next access after
       the initialization reads CTRL
   * - Request tracker, an allocation that finishes with no ``fab_req``
       credit
     - ``test=regs``: ``fab_req`` credit returns held, then four reads of four
       banks on the last credit
     - Exactly one read is served while the credit returns are held, and all
       four finish once they resume
   * - Filter result queue, a victim result while two results wait
     - ``test=victim_full``: three reads of bank 0 on consecutive cycles and
       one each of banks 1 to 3, the last with a victim, against a snoop
       answer's write in bank 1 at sixteen lags
     - Every read takes a victim exactly when its set was full, and a snoop
       of each line afterwards finds it in the filter

The reset pin bypass of ``cxlha_reset_sync`` (``test_mode`` high) is excluded
in ``signoff/cxlha.toml`` with its reason, because it serves scan test. The
bench raises ``test_mode`` only in the scan-capture part of
``test=reset_clk``, which checks the clock gates and not the reset path. The
command also leaves out two points that constants
switch off. The twelve runs took 12.4 s of their 40 s budget in run r10.

17.2 Neighbour contracts
~~~~~~~~~~~~~~~~~~~~~~~~

``test=contracts`` keeps the neighbours right at the limits of obligation 6
of the fabric and of the credit start after ``rst_n`` (interface document,
sections 9.1, 3.3 and 13.2). The fabric model fails a run in which it sends a
read's completion or data before the answer to a snoop that it ordered ahead of
the read, and both neighbour models fail a run in which they return a credit
before the block's first return. These checks, and those of the run, were seen
to fail on a copy of the bench whose neighbours did what the earlier contract
allowed. The results on the RTL of b698aae are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Neighbour behaviour outside the contract
     - Result at the ports
   * - RdOwn of a line in R held at the fabric, SnpInv of the line sent to the
       device, completion and data 2 to 8 cycles after the ``h2d_req``, the
       device's RspIHitI sent after it took GO-E and the data
     - All seven trials fail. The RspIHitI arrives after the granted state E
       was written and sets the way to I. The device then writes the line, and
       the next SnpInv is answered RspI from the filter while memory is old.
   * - Both neighbours return their credits from their first edge out of
       reset, which is edge 1 of the block
     - One credit of every outbound channel is lost. A channel given one
       credit (``h2d_req``) never sends, so a snoop hit is never sent to the
       device.
   * - As above, with the neighbours released one edge before the block's
       synchronizer, so that their returns start at edge 0
     - Two credits of every channel are lost, and ``fab_srsp`` with two
       credits never answers a snoop.

17.3 Mutants
~~~~~~~~~~~~

The mutant check ``signoff run signoff/cxlha.toml --only mutants`` draws 30
mutants over all modules and 20 more in control logic. On the bench of 2849788
it left seven survivors, the same seven as in run r10. Checks added to four runs now catch five of them, and
the other two change nothing at the ports. The survivors are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Result
   * - 9
     - SE of the clock gate of request tracker CAM row 46 held at 0
     - Caught by ``test=reset_clk``. With ``test_mode`` high, row 46 keeps
       the line of its eviction, and a snoop of that line waits for the
       eviction's GO (interface document, section 13.4).
   * - 18
     - ``test_mode`` held at 0 in ``test_mode | scan_en``, the test enable of
       every clock gate
     - Caught by ``test=reset_clk`` as above. Every row keeps its line, and
       the first snoop already waits.
   * - 12
     - Bit 7 of the service pick's ``above_mask`` held at 1
     - Caught by ``test=ordering``. Entry 7 is served ahead of the priority
       position, out of the order of section 6.1 of the interface document.
   * - 21
     - The hold of ``grant_held`` removed, so a parked filter grant is
       offered once more and then dropped
     - Survives the bench of 8957284, an open point. The dropped grant
       keeps its grant condition and is picked again, and a read of its set
       waits at the queue head until the grant is taken (section 6, rule 6),
       so the check reads of ``test=victim_full`` find the granted state.
       The mutant changes only latencies that the interface document does
       not bound under contention: grants and eviction updates, and the
       reads of their sets. Without contention a refused update's one retry
       is taken, so nothing changes. Made by hand in a copy of the RTL, it
       passed the twelve runs and ``grant_train``, and it shortened the
       latencies: ``grant_train`` ended 234 cycles sooner, and the mean
       eviction ``h2d_rsp`` latency of ``test=mixed`` fell from 64.6 to 50.8
       cycles. No test can catch it from a bound that the document states.
   * - 103
     - ``access`` inverted as the load condition of ``regs_rdata``
     - Caught by ``test=regs``. A CREDITS read returns the count of a
       ``clk`` edge 2.6 ns before the data phase ends, where section 12 of the
       interface document requires more than three ``hclk`` periods.
   * - 99, 107
     - ``host_write_onehot[j]`` held at 0 where a host snoop taking snoop
       tracker entry j clears ``update_pend[j]`` (99, j = 17) or
       ``response_pend[j]`` (107, j = 6). The draw on the RTL of d560803
       numbers the second 108, and the draw on the RTL of 6b52930 numbers
       them 100 and 109.
     - Equivalent at the ports, as argued below.

The counts of the check are given below, before and after the added checks,
and run r24 found the second pair again on its RTL. Mutants 6, 100 and 101 now
run into the command's processor time limit before the bench's watchdog ends
their runs, and the command counts them as caught as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Bench of 2849788
     - With the added checks
   * - All modules
     - 26 of 30 caught
     - 30 of 30 caught
   * - Control logic
     - 17 of 20 caught
     - 18 of 20 caught

Both columns were counted on the RTL without the set wait of section 6, rule 6.
On the RTL with it (check of 8957284) the draw of all modules counts 29 of 30,
because mutant 21 survives (table above), and control logic 18 of 20 as
before.

Mutants 99 and 107 remove a clear that never changes a value. Both bits are 0
in every entry whose ``busy`` is 0, in every state that the block can reach,
and a host snoop only takes an entry whose ``busy`` is 0. Reset clears
``busy``, ``response_pend`` and ``update_pend`` together. An entry's ``busy``
falls only through the free pick, one cycle after the pick chose it, and the
pick chooses only an entry in the answered state whose two bits are 0. Only two
assignments set either bit. The settle of a lookup result applies only to the
entry whose lookup it is, which is then in its check state, and a device
response (``response_take``) requires ``busy`` and the sent state. Neither
applies to an entry in the answered state or to a free one, and no assignment
moves an answered entry to another state before it is freed. The bits therefore
stay 0 from the free pick until the next allocation, and the cleared and the
kept value are the same. The argument holds in every mode. ``test_mode`` and
``scan_en`` act only on the clock gates and the reset synchronizers, neither
bit is behind a clock gate, and the RTL has no scan path through which another
state could be loaded. The proof of the sign-off command leaves both undecided
within its time limit, so both remain counted as survivors.

A one-line fault outside the draw removes the move to the ERROR phase of an
address phase of a size other than 2 that the AHB bridge takes in its
synchronized reset, which ends two ``hclk`` edges after ``hrst_n`` rises at
the pin. The bridge then answers such an access with a zero-wait OKAY, where
the interface document (sections 12 and 13.3) requires ERROR.
``test=reset_hclk`` makes a byte write and a doubleword read of
CTRL with the address phase at each of the first three edges with
``hrst_n`` high, and requires ERROR and CTRL unchanged. Made by hand in a
copy of the RTL, the fault fails ``test=reset_hclk`` with 8 failures: the
reference model's check and the run's own check, each for the two accesses
at edges 1 and 2, which end OKAY with no wait state. Edge 3 is out of reset
and the fault does not act there. On the RTL the twelve runs pass, and so do
``make sim-starts`` (24 runs) and ``test=reset_hclk`` from all ones.

18. Model check results
-----------------------

The document Protocol model check describes the two Murphi models, their
sizes, what they leave out, their runs and every counterexample. Both models
pass with the rules of sections 5 and 6. They confirm the fixes of review
findings 1, 2, 6 and 7 and the bank pipeline's one stall and one bypass. They
also found five holes in the rules as first written, each shown by a
counterexample and closed by a rule, listed below.

* A host snoop released from a wait escaped the request's search until its
  lookup (section 6, rule 4).
* A snoop miss could be answered while a back-snoop or an eviction of its line
  was outstanding, including a victim written in the cycle of the snoop's
  lookup (section 5, rule 5).
* A failed upgrade cleared the way of a line that the device still held shared
  (section 5, rule 4).
* Two victims in consecutive cycles, or a victim and a host snoop in one cycle,
  could both count on the last snoop tracker entry (section 5, rule 2).
* A read's GO could leave while a back-snoop of its own line was outstanding
  (section 5, rule 3).

The design review lists them as findings 18 to 22, and each counterexample is
a directed test of the testbench. The models assume the neighbours'
obligations of the interface document, section 9.
