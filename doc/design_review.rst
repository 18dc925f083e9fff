===========================
paxton-cxlha design review
===========================

1. Scope
--------

The plan of paxton-cxlha, the CXL.cache host agent of one root port, was
reviewed against the requirements before any design work. Each finding below is
a case worked through the plan that fails, and the plan was fixed before it was
frozen. Findings 13 to 17 come from a later reading of the fixed plan while the
specification was written. Findings 18 to 22 are holes that the protocol model
check found in the rules, each shown by a counterexample of one of its models.
The last column names the rule that ``make model-cex`` clears to replay the
counterexample, and the bench run that repeats it as a directed test. Findings
23 to 26 come from a second reading of the plan after RTL freeze. Each was
run as a directed test on the frozen design. Any later change to the
architecture is reviewed the same way.

2. Findings
-----------

The findings, their fixes and the test or run that covers each are listed
below. Sections named in the fix column are those of the design specification
unless the interface document is named.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A completion and a snoop to the same line are registered at one edge
       while the read's GO waits for a back-snoop. The snoop's CAM cycle reads
       the completion flag before it is set, so the snoop overtakes GO-E and the
       device ends up a second owner.
     - high
     - A completion for the matched entry that sits in the ``fab_cmp`` input
       register counts as arrived, so the snoop waits behind GO and data
       (section 6, rule 1).
     - ``test=conflict``, with the snoop held behind GO, and the same interleaving
       in both protocol models
   * - 2
     - With the snoop tracker full, an allocation still writes its new tag over
       a victim. The victim is then in neither the filter nor the snoop CAM,
       and a host SnpInv to it is answered RspI while the device holds the line
       modified.
     - high
     - The allocation writes nothing and retries when its victim finds no free
       entry, and host snoops hold at most 24 entries so back-snoops always
       progress (sections 5 and 6).
     - ``test=victim_full``, and the pipeline model with a small tracker
   * - 3
     - ``rst_n`` pulses alone with reads outstanding and a line modified in the
       device. The cleared filter answers a later snoop RspI, stale completions
       meet new requests, credit counters disagree with the neighbours, and a
       snoop sent during initialization is never answered.
     - high
     - ``rst_n`` is the port's reset, asserted with the link layer's and the
       fabric port's reset for this agent, while ``hclk`` and ``hrst_n`` carry
       on (section 12). The bench's link and fabric models reset with it.
     - ``test=reset_clk``, ``rst_n`` alone in mid-traffic and an access in the
       first cycle after it
   * - 4
     - A data buffer with two slots returns its credit over a 5-cycle loop, so
       it carries two lines every five cycles, 400 per 1,000 cycles, below the
       goal. ``d2h_data`` to ``fab_wdat`` has the same loop.
     - high
     - Four slots in each direction, sized from the loop (section 7.2).
     - ``test=workload``
   * - 5
     - ``hrst_n`` arrives one cycle after an AHB write raised its request. The
       reset clears the held address and data, and the clk side still acts on
       the request and writes 0 to address 0. After a short reset a stale
       acknowledge ends the next access at once with old data.
     - high
     - The bridge's address and data registers have no reset, and after
       ``hrst_n`` no new access starts until the synchronized acknowledge reads
       low (section 12).
     - ``test=reset_hclk``, ``hrst_n`` in mid-write and mid-read and an access
       in the first hclk cycle after it
   * - 6
     - A DirtyEvict allocates while an SnpInv to its line is at the device, so
       the bogus write-pull data that follows the snoop's forwarded data would
       overwrite memory. In a second case a read of a dirty victim reaches
       ``fab_req`` ahead of that victim's write-back and gets stale data.
     - high
     - The snoop tracker CAM is searched by every D2H request, which waits
       until the snoop's response and write-back have left. Bogus data is
       dropped, and the fabric orders a write-back ahead of a later read of its
       line (section 6).
     - ``test=ordering`` for both cases, and the message model
   * - 7
     - A read victimizes a line whose host snoop is still at the device, so a
       second snoop to it goes out. In a second case a way takes its granted
       state while its data waits for a credit, and a back-snoop to it
       overtakes the data.
     - high
     - The way stays R until GO and data have been sent, and a back-snoop waits
       behind an outstanding host snoop to its line (section 5, rules 4 and 6).
     - ``test=ordering`` for both cases, and the message model
   * - 8
     - If a back-snoop's entry is held until its write-back completes at the
       fabric, an entry lives about 128 cycles and 32 entries cap the rate near
       0.25 lines a cycle, and ``fab_req`` would carry a read and a write a line.
     - high
     - Write-backs are posted on ``fab_wdat`` with their address and free the
       entry when they leave, and the workload's device answers snoops within
       40 cycles (section 7.3).
     - ``test=workload``, with dirty victims
   * - 9
     - When every fill is followed by an eviction, evictions hold request
       entries (a DirtyEvict for its write-pull round trip), and reads fall to
       about 395 lines per 1,000 cycles.
     - medium
     - None to the structure, because the requirements place every D2H request
       in the tracker. The goal is measured on reads, and the rate for a stated
       mix is given (section 7.4).
     - ``test=mixed``, which reports the mixed read and eviction rate
   * - 10
     - A fixed goal of 490 lines per 1,000 cycles needs 63 entries at a
       128-cycle round trip, so a depth cut to 61 or 62 after the first
       synthesis fails it.
     - medium
     - The goal is 98% of depth over 128 cycles, with the depth printed by the
       bench from the RTL package (section 7.1).
     - ``test=workload`` at the chosen depth
   * - 11
     - Only M6 runs horizontally among M5 to M7, with about 1,300 tracks over
       the macro rows less its straps for 1,024 data bits. The rest crosses a
       49 um centre band that was already over half full.
     - medium
     - The snoop tracker and both 64x28 macros move to x 60 to 85, M6 over the
       macro rows carries no strap, and the crossing has a track budget
       (section 9.2).
     - Global route overflow of each placed run. Run r13 found the overflow
       in the west half, where the tracker CAM lies, and not over the macro
       rows. With the snoop tracker's CAM in a region of its own (plan,
       section 9.1.1) the overflow fell from 2,074 in trial r27a to 19 on 7
       edges in run r28, but the detailed route of r28 still ends with
       violations, so the route is open.
   * - 12
     - The eight 256x64 macros draw 2.5 W/mm2 in their rows. The project's
       own estimate, which scales a drop of 2.7% at 1.6 W/mm2 with one feed
       point a bump, gives about 4.2% there against 3%.
     - medium
     - Feed points across the bump pads on M9, denser M8 straps over the
       rows, and an IR estimate before the outline is frozen (section 11).
     - The placed estimate of run r16 (2.78% on VDD, 2.62% on VSS) and the
       sign-off IR check of run r28, which read 3.031% and 3.154%. Run r29
       widened the M9 grid, and the sign-off run r30 read 2.369% and
       2.441% with it.
   * - 13
     - A host SnpInv and a DirtyEvict to a line held in E are sampled at the same
       edge. The request searches the snoop tracker before the snoop has taken
       its entry, which happens only after the filter result, so GO_WritePull
       leaves while the snoop is at the device. The wait of section 6 rule 3
       and the snoop-first rule 4 are not kept, and the line stays coherent
       only through the bogus drop and the fabric's crossing rule.
     - medium
     - A host snoop takes its snoop tracker entry when it leaves the
       ``fab_snp`` queue, and a request searching in that cycle compares the
       snoop's line directly, so the request waits as rule 3 says (section 6,
       rule 4).
     - ``test=conflict``, snoop and request in one cycle
   * - 14
     - The fabric contract says the fabric never makes a completion wait for a
       snoop response, yet rule 1 lets a snoop that the fabric ordered ahead of
       a read go on precisely so that such a fabric can complete the read after
       the response. A fabric model built from the contract never exercises
       that path, and a snoop held behind GO deadlocks if the read's data waits
       for it.
     - medium
     - The obligation is stated for snoops that the fabric ordered after the
       read, and it covers the read's data as well as its completion
       (interface document, section 9.1, obligation 6).
     - ``test=conflict`` with the snoop before the completion, and the message model
   * - 15
     - The cell estimate of 11,000 flops leaves out the fabric data registers,
       the queues behind the 8-credit inbound channels and the four filter
       pipelines, about 3,400 flops. At 50,000 cells the core grows to about
       206 x 137 um, or 55% at 200 x 133 um.
     - low
     - None to the method, because the outline is fixed at RTL freeze from the
       measured area. The zone widths follow the measured area (section 14.1).
     - Runs r01 and r02, the first synthesis, area and cell count (section
       16.1)
   * - 16
     - The plan gives the block at most 8 of the 128 round-trip cycles, but its
       budgets are 6 cycles to ``fab_req`` and 3 to GO, and the entry still
       writes its granted state before release. With a 120-cycle fabric model
       and 3 cycles to release, an entry lives 131 cycles and 64 entries give
       488 lines per 1,000 cycles against 490.
     - low
     - The workload's fabric answers in 119 cycles, and the entry is released
       within 2 cycles after GO and data (section 7.1).
     - ``test=workload``
   * - 17
     - The device answers a host snoop RspIFwdM with its data marked bogus. The
       data is dropped, but ``fab_srsp`` RspIFwdM still announces a line, so the
       fabric waits for snoop data that never comes.
     - low
     - Open. A device keeping the link protocol marks only write-pull data
       bogus, so the case needs a faulty device. The frozen design sends
       ``fab_srsp`` RspIFwdM and no ``fab_wdat``, writes I into the way and
       frees the entry (interface document, section 7.2). Which response the
       fabric should get, and how it stops waiting, is not yet decided.
     - ``test=snoop_hit``, four trials of a host SnpInv answered RspIFwdM
       with bogus data, sent with, before and after the response, three of
       them with a read of the line close behind. Each checks ``fab_srsp``
       RspIFwdM 5 cycles after ``d2h_rsp``, no ``fab_wdat``, the read's
       ``fab_req`` or a snoop miss of the line, and traffic of other lines
       passing meanwhile. The bench's fabric waits for the data until the
       trial gives the snoop up.
   * - 18
     - The device holds X modified, and SnpData X waits in the entry of its
       read. When the read retires, the snoop has no snoop tracker entry until
       its filter result, so a DirtyEvict X taken before the lookup finds no
       conflict. GO_WritePull leaves, the snoop hits and goes to the device,
       the device answers RspIHitI, and RspI reaches the fabric ahead of the
       write-back, so a core reads old memory.
     - high
     - A host snoop takes its snoop tracker entry when it leaves the
       ``fab_snp`` queue and keeps it through every wait, so the eviction
       waits for the snoop (section 6, rule 4).
     - ``make model-cex`` with ``SNOOP_ENTRY_AT_ACCEPT`` cleared in the
       message model, and ``cex_snoop_window_evict`` in ``test=ordering``
   * - 19
     - The device holds X shared, and SnpInv X waits in the entry of the read
       of X. After the read retires, RdShared Y takes X as a victim before the
       snoop's lookup, which then misses. RspI leaves while the back-snoop of X
       is still at the device, and a core takes X in E beside the device's
       copy. In one bank the same happens when the snoop's lookup takes the S2
       row that carries the victim write.
     - high
     - A miss is answered only when no back-snoop or eviction of its line is
       outstanding at the filter result. Otherwise the snoop waits for them
       and looks the filter up again, as does every snoop released from a
       wait (section 5, rule 5).
     - ``make model-cex`` with ``MISS_CHECKS_VICTIMS`` cleared in both
       models, and ``cex_snoop_miss_on_victim`` and
       ``cex_lookup_bypass_victim`` in ``test=ordering``
   * - 20
     - The device holds X shared and sends RdOwnNoData X. The fabric fails the
       read, GO Error is sent and the way becomes I, although the device keeps
       its shared copy. A core's SnpInv X then misses and is answered RspI,
       and the core takes X in E beside the device.
     - high
     - After GO Error the way returns to its state before the allocation, I
       after a miss and S or E after a hit (section 5, rule 4, and interface
       document, section 5.3).
     - ``make model-cex`` with ``ERROR_RESTORES_WAY`` cleared in the message
       model, and ``cex_upgrade_go_error`` in ``test=ordering``
   * - 21
     - One snoop tracker entry is free. Two allocations whose results leave S2
       in consecutive cycles both need a victim, and both see the entry free,
       because the first victim has not yet taken it. The second victim's way
       is overwritten with no back-snoop while the device may hold the line,
       as in finding 2. A host snoop taken in the cycle of a victim's result
       does the same.
     - high
     - The count of entries left for a victim includes the victims in S2 and
       a host snoop taken in the same cycle, and a host snoop is taken only
       when an entry is left after the victims in S2 (section 5, rule 2).
     - ``make model-cex`` with ``VICTIM_READY_EXACT`` cleared in the
       pipeline model, and ``cex_back_to_back_victims`` in
       ``test=victim_full``
   * - 22
     - A read of X is accepted while X is S in the filter. Before its
       allocation, another read's allocation takes X as a victim. The read of
       X then allocates a free way and completes. If its GO leaves before the
       back-snoop of X has finished, X can be granted, taken as a victim again
       and get a second SnpInv while the first is at the device.
     - high
     - A read's GO also waits for a back-snoop of its own line (section 5,
       rule 3).
     - ``make model-cex`` with ``GO_WAITS_FOR_LINE`` cleared in the pipeline
       model, and ``cex_read_of_victimized_line`` in ``test=ordering``
   * - 23
     - The set is full and the device holds V modified. A read of A takes V
       as its victim in S1, and V's back-snoop entry appears a cycle later. A
       host SnpInv V that searched the snoop tracker a cycle or two before
       finds no entry, and its S1 takes A's row through the bypass and
       misses, so RspI would leave while the device owns V.
     - high
     - Already closed by the fix of finding 19: the victim chosen while a
       snoop of its line is in the filter pipeline joins that snoop's
       conflicts, so the snoop waits for the back-snoop and its write-back
       and then misses (section 5, rule 5). No change.
     - ``test=conflict``, window sweep of SnpInv and SnpData from 8 cycles
       before to 20 after the read (58 trials, all pass). No run records the
       sweep failing on a faulty design.
   * - 24
     - A RdOwn X waits for its completion with its way in R. SnpInv X
       arrives first and goes to the device at once. If the fabric completes
       the read before the snoop's answer, GO-E leaves, E is written and the
       entry retires, and the device's RspIHitI then turns E into I while
       the device owns X. The next snoop misses and the fabric reads stale
       memory. Under the former fabric contract every gap of 0 to 6 cycles
       after the ``h2d_req`` ends this way. No run records those trials.
     - high
     - The fabric serializes a read with the snoops of its line. A snoop that
       reaches ``fab_snp`` before the read's completion is ordered ahead,
       and the completion and data follow its ``fab_srsp`` and data
       (interface document, section 9.1, obligation 6). The message model's
       fabric already waited, so it could not find the case. No RTL change.
     - ``test=contracts``, completions 0 to 8 cycles after the answer (36
       trials), and the fabric model's check of the obligation
   * - 25
     - The device holds X modified. A DirtyEvict X searches the snoop tracker
       in the cycle of a host SnpInv X's search or while the snoop is in the
       filter pipeline, finds nothing and sends GO_WritePull ahead of the
       snoop's ``h2d_req``. The device then answers the snoop as invalid, and
       RspI reaches the fabric before the write-back.
     - high
     - Already closed by the fix of finding 18: a host snoop takes its snoop
       tracker entry when it leaves the ``fab_snp`` queue, and a request
       searching in that cycle compares the snoop's line directly (interface
       document, section 10). No change.
     - ``test=conflict``, window sweep of SnpInv and SnpData from 8 cycles
       before to 12 after the DirtyEvict, with and without ``h2d_req``
       credit (84 trials, all pass). No run records the sweep failing on a
       faulty design.
   * - 26
     - The neighbours return their first outbound credits as soon as they
       leave reset. The block's synchronizer holds its counters in reset for
       two more edges, so those returns are lost for good, and a channel of
       two credits can stay dead. Under the former contract one or two
       credits a channel are lost, and a snoop hit never reaches the device.
       No run records those trials.
     - high
     - A neighbour returns its first credit only after it has sampled the
       block's first credit return. That return comes at least 256 cycles
       after the release, on d2h_rsp, d2h_data and the fabric's inbound
       channels whatever CTRL holds, so no new port is needed (interface document, sections 3.3 and 13.2). No RTL
       change.
     - ``test=contracts``, first returns one edge after the block's, after
       power-up and after ``rst_n`` in mid-traffic, and the device and fabric
       models' checks of the start
