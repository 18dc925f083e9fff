===========================================
paxton-cxlha ports, protocols and registers
===========================================

1. Design
---------

paxton-cxlha is the CXL.cache host agent of one x16 root port. It accepts the
device's requests from the link layer, holds each of them in a request tracker
of ``TRACKER_DEPTH`` entries (48 to 64 accepted, set to 48) while the host
fabric answers, and keeps an inclusive snoop filter of the device cache with
1,024 sets of four ways. A host snoop that misses the filter is answered at the
fabric port directly. Snoop hits and the back-snoops of filter victims go to the
device as H2D snoops through a 32-entry snoop tracker. Data passes through in
512-bit lines in each direction, retagged. Enables, credit status and event
counters are reached through a 32-bit AHB-Lite slave on the fabric clock.

Everything in this document is seen at the block's ports and registers.

The following conventions hold throughout.

* Every channel port is synchronous to ``clk``. The rising edges of ``clk``
  are counted, and a transfer is *sampled at edge n* when its valid is high at
  edge n. A latency of n cycles means that the second transfer is sampled n
  edges after the first.
* An address on a port is a 40-bit line address ``L[39:0]``, which is the
  physical address bits [45:6] of a 64-byte line.
* Numeric field values are given in hexadecimal (``0x``) or binary as in the
  RTL package ``cxlha_pkg``.

2. Ports
--------

The ports are grouped by interface. Link-layer ports are on the west edge,
fabric ports on the east edge, and the AHB, test, clock and reset ports on the
south edge with ``clk`` at the southwest corner.

2.1 Clocks and resets
~~~~~~~~~~~~~~~~~~~~~

The clock and reset ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 900 MHz (1.111 ns). Every port except the AHB ports is on it.
   * - ``rst_n``
     - in
     - 1
     - clk
     - Port reset of the clk domain, active low, asynchronous at the pin
       (section 13.2).
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock for the AHB slave, 400 MHz (2.5 ns), asynchronous to ``clk``.
   * - ``hrst_n``
     - in
     - 1
     - hclk
     - Reset of the AHB bridge, active low, asynchronous at the pin
       (section 13.3).

2.2 Link layer, device to host
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The D2H channels carry the device's requests, snoop responses and data.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``d2h_req_valid``
     - in
     - 1
     - clk
     - Request transfer.
   * - ``d2h_req_opcode``
     - in
     - 5
     - clk
     - Request opcode (table 4.2).
   * - ``d2h_req_addr``
     - in
     - 40
     - clk
     - Line address.
   * - ``d2h_req_cqid``
     - in
     - 12
     - clk
     - The device's command queue ID, returned on ``h2d_rsp_cqid`` and
       ``h2d_data_cqid``.
   * - ``d2h_req_nt``
     - in
     - 1
     - clk
     - Non-temporal hint. It is kept with the request and changes no flow of
       this block.
   * - ``d2h_req_crd_rtn``
     - out
     - 1
     - clk
     - One d2h_req credit returned.
   * - ``d2h_rsp_valid``
     - in
     - 1
     - clk
     - Snoop response transfer.
   * - ``d2h_rsp_opcode``
     - in
     - 5
     - clk
     - Snoop response opcode (table 4.3). The device sends no other value.
   * - ``d2h_rsp_uqid``
     - in
     - 12
     - clk
     - UQID of the snoop being answered (``0x040`` + snoop tracker entry).
   * - ``d2h_rsp_crd_rtn``
     - out
     - 1
     - clk
     - One d2h_rsp credit returned.
   * - ``d2h_data_valid``
     - in
     - 1
     - clk
     - Data transfer, one 64-byte line.
   * - ``d2h_data_uqid``
     - in
     - 12
     - clk
     - UQID of a write pull (request tracker entry) or of a snoop
       (``0x040`` + snoop tracker entry).
   * - ``d2h_data_data``
     - in
     - 512
     - clk
     - Line data.
   * - ``d2h_data_poison``
     - in
     - 1
     - clk
     - Data is poisoned. Passed on with the data.
   * - ``d2h_data_bogus``
     - in
     - 1
     - clk
     - Data is bogus. The line is dropped and nothing leaves for it.
   * - ``d2h_data_crd_rtn``
     - out
     - 1
     - clk
     - One d2h_data credit returned.

2.3 Link layer, host to device
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The H2D channels carry snoops, global-observation responses and read data.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``h2d_req_valid``
     - out
     - 1
     - clk
     - Snoop transfer (host snoop or back-snoop).
   * - ``h2d_req_opcode``
     - out
     - 3
     - clk
     - Snoop opcode (table 4.4).
   * - ``h2d_req_addr``
     - out
     - 40
     - clk
     - Line address.
   * - ``h2d_req_uqid``
     - out
     - 12
     - clk
     - ``0x040`` + snoop tracker entry.
   * - ``h2d_req_crd_rtn``
     - in
     - 1
     - clk
     - One h2d_req credit returned by the link layer.
   * - ``h2d_rsp_valid``
     - out
     - 1
     - clk
     - Response transfer.
   * - ``h2d_rsp_opcode``
     - out
     - 4
     - clk
     - GO, GO_WritePull or GO_WritePull_Drop (table 4.4).
   * - ``h2d_rsp_data``
     - out
     - 12
     - clk
     - RspData field. The GO state in [3:0] with [11:4] zero, or the write-pull
       UQID.
   * - ``h2d_rsp_cqid``
     - out
     - 12
     - clk
     - CQID of the request answered.
   * - ``h2d_rsp_crd_rtn``
     - in
     - 1
     - clk
     - One h2d_rsp credit returned by the link layer.
   * - ``h2d_data_valid``
     - out
     - 1
     - clk
     - Read data transfer, one 64-byte line.
   * - ``h2d_data_cqid``
     - out
     - 12
     - clk
     - CQID of the request, as echoed by the fabric.
   * - ``h2d_data_data``
     - out
     - 512
     - clk
     - Line data.
   * - ``h2d_data_poison``
     - out
     - 1
     - clk
     - Poison, copied from ``fab_rdat_poison``.
   * - ``h2d_data_goerr``
     - out
     - 1
     - clk
     - The read's fabric completion reported an error.
   * - ``h2d_data_crd_rtn``
     - in
     - 1
     - clk
     - One h2d_data credit returned by the link layer.

2.4 Host fabric
~~~~~~~~~~~~~~~

The fabric channels carry reads, completions, host snoops, snoop responses and
data in both directions.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fab_req_valid``
     - out
     - 1
     - clk
     - Read request transfer.
   * - ``fab_req_opcode``
     - out
     - 3
     - clk
     - Read opcode (table 4.5).
   * - ``fab_req_addr``
     - out
     - 40
     - clk
     - Line address.
   * - ``fab_req_tag``
     - out
     - 6
     - clk
     - Request tracker entry, 0 to ``TRACKER_DEPTH`` - 1.
   * - ``fab_req_cqid``
     - out
     - 12
     - clk
     - The request's CQID, to be echoed on ``fab_cmp`` and ``fab_rdat``.
   * - ``fab_req_crd_rtn``
     - in
     - 1
     - clk
     - One fab_req credit returned by the fabric.
   * - ``fab_cmp_valid``
     - in
     - 1
     - clk
     - Completion transfer.
   * - ``fab_cmp_tag``
     - in
     - 6
     - clk
     - Tag of the read completed.
   * - ``fab_cmp_cqid``
     - in
     - 12
     - clk
     - CQID echo.
   * - ``fab_cmp_state``
     - in
     - 2
     - clk
     - Granted state (table 4.5).
   * - ``fab_cmp_error``
     - in
     - 1
     - clk
     - The read failed.
   * - ``fab_cmp_crd_rtn``
     - out
     - 1
     - clk
     - One fab_cmp credit returned.
   * - ``fab_snp_valid``
     - in
     - 1
     - clk
     - Host snoop transfer.
   * - ``fab_snp_opcode``
     - in
     - 2
     - clk
     - Snoop opcode (table 4.5).
   * - ``fab_snp_addr``
     - in
     - 40
     - clk
     - Line address.
   * - ``fab_snp_htag``
     - in
     - 10
     - clk
     - Host tag, echoed on ``fab_srsp`` and ``fab_wdat``.
   * - ``fab_snp_crd_rtn``
     - out
     - 1
     - clk
     - One fab_snp credit returned.
   * - ``fab_srsp_valid``
     - out
     - 1
     - clk
     - Snoop response transfer.
   * - ``fab_srsp_opcode``
     - out
     - 3
     - clk
     - Snoop response opcode (table 4.5).
   * - ``fab_srsp_htag``
     - out
     - 10
     - clk
     - Host tag of the snoop answered.
   * - ``fab_srsp_crd_rtn``
     - in
     - 1
     - clk
     - One fab_srsp credit returned by the fabric.
   * - ``fab_rdat_valid``
     - in
     - 1
     - clk
     - Read data transfer, one 64-byte line.
   * - ``fab_rdat_tag``
     - in
     - 6
     - clk
     - Tag of the read.
   * - ``fab_rdat_cqid``
     - in
     - 12
     - clk
     - CQID echo.
   * - ``fab_rdat_data``
     - in
     - 512
     - clk
     - Line data.
   * - ``fab_rdat_poison``
     - in
     - 1
     - clk
     - Data is poisoned.
   * - ``fab_rdat_crd_rtn``
     - out
     - 1
     - clk
     - One fab_rdat credit returned.
   * - ``fab_wdat_valid``
     - out
     - 1
     - clk
     - Write data transfer, one 64-byte line.
   * - ``fab_wdat_kind``
     - out
     - 1
     - clk
     - 0 for a write-back, 1 for snoop data.
   * - ``fab_wdat_htag``
     - out
     - 10
     - clk
     - Host tag of the snoop for snoop data, 0 for a write-back.
   * - ``fab_wdat_addr``
     - out
     - 40
     - clk
     - Line address for a write-back, 0 for snoop data.
   * - ``fab_wdat_data``
     - out
     - 512
     - clk
     - Line data.
   * - ``fab_wdat_poison``
     - out
     - 1
     - clk
     - Poison, copied from ``d2h_data_poison``.
   * - ``fab_wdat_crd_rtn``
     - in
     - 1
     - clk
     - One fab_wdat credit returned by the fabric.

2.5 AHB-Lite slave
~~~~~~~~~~~~~~~~~~

The register slave follows AHB-Lite with the signals below. There is no burst,
protection or lock input.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - Byte address. Bits [11:2] select the register and bits [1:0] are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ).
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - Transfer size. Only 2 (32 bits) is supported.
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - HREADY of the bus. An address phase is taken when
       ``ahb_hsel & ahb_htrans[1] & ahb_hready``.
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - Low during wait states.
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - Read data, valid in the last cycle of an OKAY read.
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR.

2.6 Test
~~~~~~~~

The test ports are used only in scan test.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - both
     - Scan test mode. Reset pins bypass their synchronizers and clock gates
       are forced open. 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs. Chains 0 to 14 are on ``clk``, chain 15 on ``hclk``.
       Ignored by the RTL.
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs, same assignment. 0 in the RTL.

3. Channels and credits
-----------------------

3.1 Transfers
~~~~~~~~~~~~~

Every channel carries at most one transfer a cycle. A transfer is its valid
high for one ``clk`` cycle together with its fields, and fields are meaningful
only with their valid. There is no ready signal. A sender may transfer only
while it holds a credit for the channel, and the receiver accepts every transfer
that is sent within its credits. A channel never drops a transfer except where
this document says so (a response or data whose UQID names no waiting entry,
and data marked bogus). The link layer and the fabric port reset their side of
every channel together with ``rst_n`` (section 13.2).

3.2 Inbound channels
~~~~~~~~~~~~~~~~~~~~

The neighbour sends on d2h_req, d2h_rsp, d2h_data, fab_cmp, fab_snp and
fab_rdat only with a credit from the block. The block returns a credit by
pulsing the channel's ``*_crd_rtn`` for one cycle, at most once a cycle per
channel. After ``rst_n`` it first initializes the snoop filter for 256 cycles,
and then returns its advertised credits one a cycle on every channel, all
channels starting in the same cycle. The d2h_req returns start only while
CTRL.REQ_EN is 1, and the returns of the other five channels do not depend on
any register. From then on the block returns one credit each time it frees a
buffer slot of the channel.

The advertised credits are the following.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Channel
     - Credits
     - Note
   * - d2h_req
     - 8
     - Returned only while CTRL.REQ_EN is 1 (section 11). A request's credit
       returns when it moves from the queue head into the decision stage,
       before it has a tracker entry. While the request in the decision stage
       is blocked, up to nine requests wait, that one and eight behind it.
   * - d2h_rsp
     - 8
     -
   * - d2h_data
     - 4
     - Four line buffers toward ``fab_wdat``.
   * - fab_cmp
     - 8
     -
   * - fab_snp
     - 8
     -
   * - fab_rdat
     - 4
     - Four line buffers toward ``h2d_data``.

A neighbour that sends without a credit breaks the protocol, and the block's
behaviour is then undefined.

3.3 Outbound channels
~~~~~~~~~~~~~~~~~~~~~

For h2d_req, h2d_rsp, h2d_data, fab_req, fab_srsp and fab_wdat the block holds
one credit counter per channel. The counter is 0 after ``rst_n``, rises by one
for each ``*_crd_rtn`` pulse, falls by one for each transfer, and saturates at
31. A pulse and a transfer in the same cycle leave it unchanged. The block sends
only while the count is above zero, and a transfer that has no credit waits.
The counters can be read in the CREDITS register.

The neighbour initializes these credits by returning them after reset, at any
rate up to one a cycle. It returns its first credit on any of its channels only
after it has sampled the block's first credit return of section 3.2. The link
layer waits for the first return on d2h_req, d2h_rsp or d2h_data, and the
fabric for the first return on fab_cmp, fab_snp or fab_rdat. The returns on
d2h_rsp, d2h_data, fab_cmp, fab_snp and fab_rdat do not depend on CTRL, so both
neighbours always see one. A credit returned earlier may be lost, because the
neighbour cannot tell from ``rst_n`` at which edge the block's counters leave
reset (section 13.2). The first credit may be returned in the cycle after the
block's first return.

4. Addresses and encodings
--------------------------

4.1 Filter address split
~~~~~~~~~~~~~~~~~~~~~~~~

The snoop filter splits the line address as follows. A line's bank, row and
tag decide which lines compete for the four ways of a set.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Field
     - Line address bits
     - Physical address bits
     - Values
   * - bank
     - L[1:0]
     - PA[7:6]
     - 4 banks
   * - row
     - L[9:2]
     - PA[15:8]
     - 256 rows a bank
   * - tag
     - L[39:10]
     - PA[45:16]
     - 30 bits

A set is one (bank, row) pair, so lines whose addresses agree in ``L[9:0]``
share a set.

4.2 Device requests
~~~~~~~~~~~~~~~~~~~

The request opcodes on ``d2h_req_opcode`` are listed below. Any other value is
an unsupported opcode and is handled as in section 6.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Opcode
     - Value
     - Class
   * - RdCurr
     - 0x01
     - Non-caching read
   * - RdOwn
     - 0x02
     - Caching read
   * - RdShared
     - 0x03
     - Caching read
   * - RdAny
     - 0x04
     - Caching read
   * - RdOwnNoData
     - 0x05
     - Caching read without data
   * - CleanEvict
     - 0x09
     - Eviction
   * - DirtyEvict
     - 0x0A
     - Eviction with data
   * - CleanEvictNoData
     - 0x0B
     - Eviction without data

4.3 Device snoop responses
~~~~~~~~~~~~~~~~~~~~~~~~~~

The response opcodes on ``d2h_rsp_opcode`` and the fabric response that each
one produces for a host snoop are listed below. The last column says whether
the device sends a line on ``d2h_data`` with it.

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - Opcode
     - Value
     - fab_srsp for a host snoop
     - Device data
   * - RspSHitSE
     - 0x01
     - RspS
     - no
   * - RspIHitI
     - 0x04
     - RspI
     - no
   * - RspIHitSE
     - 0x05
     - RspI
     - no
   * - RspVHitV
     - 0x06
     - RspV
     - no
   * - RspSFwdM
     - 0x07
     - RspSFwdM
     - yes
   * - RspIFwdM
     - 0x0F
     - RspIFwdM
     - yes
   * - RspVFwdV
     - 0x16
     - RspVFwdV
     - yes

4.4 Host-to-device encodings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The H2D opcodes and the GO states are the following.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Field
     - Value
     - Meaning
   * - ``h2d_req_opcode``
     - 001, 010, 011
     - SnpData, SnpInv, SnpCur
   * - ``h2d_rsp_opcode``
     - 0100
     - GO, with the state in ``h2d_rsp_data[3:0]``
   * - ``h2d_rsp_opcode``
     - 0101
     - GO_WritePull, with the UQID in ``h2d_rsp_data``
   * - ``h2d_rsp_opcode``
     - 1000
     - GO_WritePull_Drop, with the UQID in ``h2d_rsp_data``
   * - GO state
     - 0011, 0001, 0010, 0110, 0100
     - I, S, E, M, Error

4.5 Fabric encodings
~~~~~~~~~~~~~~~~~~~~

The fabric's opcodes and states are the following.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Values
   * - ``fab_req_opcode``
     - RdShared 1, RdOwn 2, RdAny 3, RdOwnNoData 4, RdCurr 5
   * - ``fab_cmp_state``
     - granted I 0, S 1, E 2, M 3
   * - ``fab_snp_opcode``
     - SnpData 1, SnpInv 2, SnpCur 3
   * - ``fab_srsp_opcode``
     - RspI 0, RspS 1, RspV 2 (V, no data), RspIFwdM 3, RspSFwdM 4,
       RspVFwdV 5 (V, a line follows on ``fab_wdat``)
   * - ``fab_wdat_kind``
     - write-back 0 (``fab_wdat_addr`` valid, ``fab_wdat_htag`` 0),
       snoop data 1 (``fab_wdat_htag`` valid, ``fab_wdat_addr`` 0)

4.6 Identifiers
~~~~~~~~~~~~~~~

The block's identifiers map onto its trackers as follows. Which free entry a
transfer takes is not specified, so a testbench must treat tags and UQIDs as
opaque names that are unique among the outstanding ones of their kind.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Identifier
     - Range
     - Names
   * - ``fab_req_tag``
     - 0 to ``TRACKER_DEPTH`` - 1
     - Request tracker entry of a read
   * - write-pull UQID
     - 0x000 to ``TRACKER_DEPTH`` - 1
     - Request tracker entry of a DirtyEvict or CleanEvict
   * - ``h2d_req_uqid``
     - 0x040 to 0x05F
     - Snoop tracker entry of a host snoop or back-snoop

A ``d2h_rsp`` or ``d2h_data`` whose UQID names no entry waiting for it is
dropped, and its credit is still returned.

5. Snoop filter
---------------

5.1 States
~~~~~~~~~~

The filter holds one 32-bit way {tag[29:0], state[1:0]} for each of four ways
of each set. The states are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - State
     - Code
     - Meaning
   * - I
     - 00
     - Free. The device does not hold the line.
   * - S
     - 01
     - The device may hold the line shared.
   * - E
     - 10
     - The device may hold the line exclusive or modified.
   * - R
     - 11
     - Reserved by an outstanding request. Snooped as if E and never chosen as
       a victim.

Every way is I after the 256-cycle initialization that follows ``rst_n``.

5.2 Allocation and victims
~~~~~~~~~~~~~~~~~~~~~~~~~~

A caching read (RdShared, RdOwn, RdAny, RdOwnNoData) allocates in its set. A
hit keeps its way and sets it to R. A miss takes the lowest-numbered I way. If
there is none, a victim is chosen among the S and E ways, starting at the
bank's 2-bit rotating pointer and counting up modulo 4, and the first S or E
way found is the victim. The pointer then becomes the victim's way plus one,
modulo 4. Each bank has one pointer, which is 0 after reset and moves only when
a victim is taken. The new line is written into the chosen way in state R.

A victim's line is sent to the device as an SnpInv back-snoop (section 8).

An allocation retries when all four ways of the set are R, or when it needs a
victim and no snoop tracker entry is left for it. The entries counted as taken
include those of victims chosen in the cycles before whose back-snoops have not
yet started, and that of a host snoop accepted in the same cycle. A retry has
no effect at the ports other than delay, and each one adds one to CNT_RETRY.

5.3 Updates
~~~~~~~~~~~

The way of a caching read stays R until the read has sent both its GO and its
data. It then takes S for a grant of S, E for a grant of E or M, and I for a
grant of I. After a failed read (GO Error) the way returns to the state it had
before the allocation. That is I when the allocation missed, and S or E when it
hit, so a device that still holds a shared copy after a failed RdOwn or
RdOwnNoData stays in the filter. The state is written ahead of the allocation
of a caching read of the same set sampled on ``d2h_req`` two cycles or more
after the later of the GO and the data, however many grants, updates, lookups
or completions wait at the same time. Such a read waits at the head of the
request queue until the filter has taken the grant (section 10).

An eviction sets its way to I. Its ``h2d_rsp`` (GO, GO_WritePull or
GO_WritePull_Drop) is sent in the cycle in which the filter takes that update
or later, so a lookup or allocation that reaches the filter after the
``h2d_rsp`` sees the I. When the bank refuses the update, the update is
offered again on its own and the ``h2d_rsp`` follows once it has been taken.
An allocation of another line of the set may then take the way before the
``h2d_rsp``. A host snoop of the evicted line waits in the eviction's entry
either way (section 10).

A host snoop that was sent to the device updates its way from the device's
response, to I for SnpInv and to S for SnpData, and leaves it unchanged for
SnpCur (section 7.2). A way in R is never changed by a snoop response.

Each filter bank takes one lookup, allocation or update a cycle. Host snoop
lookups go first, except in the cycle after the bank refused an allocation or
an update, and an update goes ahead of an allocation unless the bank last
took an update over a waiting allocation. A refused allocation or update is
offered again in every cycle, so each waits at most three cycles in which its
bank could take an operation. A bank cannot take one in a cycle in which it
writes a row, and each write follows an allocation or update that changed a
row.

6. Request flows
----------------

Every D2H request takes one request tracker entry. The table below lists for
each request the messages seen at the ports, in their order where one is fixed.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Request
     - Messages at the ports
     - Way afterwards
     - Entry retires
   * - RdShared, RdOwn, RdAny
     - ``fab_req`` (same read opcode). The fabric answers ``fab_cmp`` and
       ``fab_rdat``. Then ``h2d_rsp`` GO with the state and ``h2d_data``, in
       either order.
     - S, E or I (section 5.3)
     - After GO and data are sent
   * - RdOwnNoData
     - ``fab_req`` RdOwnNoData, ``fab_cmp``, then ``h2d_rsp`` GO. No data in
       either direction.
     - as above
     - After GO is sent
   * - RdCurr
     - ``fab_req`` RdCurr, ``fab_cmp`` and ``fab_rdat``, then ``h2d_data``.
       No GO.
     - no filter action
     - After the completion has arrived and the data is sent
   * - CleanEvict
     - ``h2d_rsp`` GO_WritePull_Drop with the entry's UQID. No data expected.
     - I
     - When the response is sent
   * - DirtyEvict
     - ``h2d_rsp`` GO_WritePull with the entry's UQID, then the device's
       ``d2h_data`` with that UQID, which leaves as ``fab_wdat`` kind 0 with
       the request's line address. Bogus data is dropped and nothing leaves.
     - I
     - When the write-back has left or was dropped
   * - CleanEvictNoData
     - ``h2d_rsp`` GO with state I.
     - I
     - When the response is sent
   * - Unsupported opcode
     - ``h2d_rsp`` GO with state Error. No fabric traffic.
     - no filter action
     - When the response is sent

The fields of a read follow the request. ``fab_req_addr`` is the request's
line, ``fab_req_tag`` its tracker entry and ``fab_req_cqid`` its CQID. GO and
data carry the CQID on ``h2d_rsp_cqid`` and ``h2d_data_cqid``. The GO state
and the way's final state follow the completion as below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Completion
     - GO state
     - ``h2d_data_goerr``
     - Way afterwards
   * - granted I
     - I
     - 0
     - I
   * - granted S
     - S
     - 0
     - S
   * - granted E
     - E
     - 0
     - E
   * - granted M
     - M
     - 0
     - E
   * - ``fab_cmp_error`` = 1
     - Error
     - 1
     - As before the read (section 5.3)

``h2d_data_poison`` copies ``fab_rdat_poison``. For RdCurr the completion's
state is ignored and ``h2d_data_goerr`` copies ``fab_cmp_error``.

A caching read whose allocation took a victim sends its GO only after the
victim's back-snoop has its device response and any write-back has left on
``fab_wdat``. A read also waits in the same way for a back-snoop of its own
line. Such a back-snoop exists when the read was accepted while its line was
still in the filter and another read took the line as a victim before this
read allocated. The ``fab_req`` waits for neither back-snoop.

An eviction of a line that is not in the filter gets the same response and
changes no way.

6.1 Service order
~~~~~~~~~~~~~~~~~

The request tracker serves the pending steps of its entries (allocation,
``fab_req`` and GO) one entry a cycle, in a rotating order of the entry numbers
that ``fab_req_tag`` shows. The following take a cycle instead, in this order:
a filter grant or a refused eviction update, a completion sampled on
``fab_cmp``, and a write-back that reads its line address from the tracker. A
step that could proceed in a cycle taken by one of these is served in the next
cycle ahead of all three. Filter grants, and eviction updates that their bank
refused, are served one a cycle in a rotating order of their own. A priority
position moves up by one entry in every cycle not taken by one of these,
whichever entry is served, and wraps from ``TRACKER_DEPTH`` - 1 to 0.
The position may also stand still in a cycle in which a request is allocated.
In every other cycle the lowest-numbered entry at or above the position whose
step can proceed is served, or, if there is none, the lowest-numbered such
entry below it. A served step reaches its port a fixed number of cycles later.

A read's GO normally leaves from its completion and goes ahead of a served GO.
A served GO that loses ``h2d_rsp`` in this way marks its entry, and when that
entry's GO is next served, a GO from a completion in the same cycle gives way
and is served in the rotating order instead.

When every entry holds a read that waits only for a ``fab_req`` credit, and no
completion, request or write-back arrives, the order is therefore fixed. The
first credit is spent by the entry at the position, since every entry is
waiting. A read sent n cycles after the previous one is the lowest-numbered
waiting entry at or above the position moved on by n, wrapping at
``TRACKER_DEPTH``.

7. Host snoops
--------------

Every host snoop takes a snoop tracker entry when it leaves the ``fab_snp``
queue, whether it will hit or miss, and holds it until its response and any
data have left. Host snoops hold at most 24 of the 32 entries. A snoop that
finds 24 held, or finds every entry in use or promised to a victim, waits in
the ``fab_snp`` queue, and the snoops behind it wait too. At least 8 entries
are thus left for back-snoops. A snoop also waits in the queue for a few cycles
while its filter bank writes a row, while four snoop lookups are in flight,
behind released snoops that look the filter up again, and behind a held snoop
of the line of a request with priority until that request takes its entry
(section 10). It also waits one cycle after its bank refused an allocation or
update (section 5.3). After a snoop response found the snoop tracker's payload
memory taken by a new snoop's write, new snoops wait until a response has read
it. A held snoop that its entry releases looks the filter up ahead of a new
snoop that cannot issue, and the new snoop then returns ahead of the queue.
Held snoops therefore always finish.

7.1 Snoop miss
~~~~~~~~~~~~~~

A host snoop whose line is I in the filter, or not present, is answered with
``fab_srsp`` RspI and the snoop's host tag, and its entry is freed. Nothing is
sent to the device and the filter is unchanged. The uncontended latency is
given in section 14.1. A miss is answered only when neither a back-snoop nor an
eviction of its line is outstanding at the filter result. Otherwise the snoop
waits for them and then looks the filter up again (section 10).

7.2 Snoop hit
~~~~~~~~~~~~~

A host snoop that finds its line in S, E or R is sent to the device as
``h2d_req`` with the same snoop opcode, the line and UQID ``0x040`` + j, where
j is the snoop's tracker entry. The device answers on ``d2h_rsp`` with that
UQID and, for RspIFwdM, RspSFwdM and RspVFwdV, a line on ``d2h_data`` with that
UQID. The response leaves as ``fab_srsp`` with the snoop's host tag, mapped as
in table 4.3. The data leaves as ``fab_wdat`` kind 1 with the host tag. Poison
passes with the data, and bogus data is dropped. ``fab_srsp`` and ``fab_wdat``
of one snoop may leave in either order. Where the response updates the way
(section 5.3), ``fab_srsp`` is sent only once the filter has taken the update,
so a lookup or allocation that reaches the filter after the ``fab_srsp`` sees
the updated way. A response that reaches the service pipeline goes to
``fab_srsp`` ahead of a miss answered from the filter in that cycle, and the
miss is then answered through the service pipeline. A response that reaches
that point without a ``fab_srsp`` credit takes the next credit. Until it
leaves, misses are answered through the service pipeline and no other response
is served. The entry frees when the response and any data have left.

A faulty device may answer RspIFwdM with its data marked bogus. The block then
sends ``fab_srsp`` RspIFwdM and nothing on ``fab_wdat``, updates the way as
for a good answer, and frees the entry once the response has left and the data
has been dropped. A fabric that waits for the announced data therefore waits
until it gives the snoop up. What the fabric should receive instead is not yet
specified. RspVFwdV with bogus data is handled alike, with ``fab_srsp``
RspVFwdV and nothing on ``fab_wdat``.

A snoop whose line has a request tracker entry or an outstanding back-snoop
may first wait, as section 10 gives.

8. Back-snoops
--------------

A victim way in S or E takes a snoop tracker entry j and is sent to the device
as ``h2d_req`` SnpInv with the victim's line and UQID ``0x040`` + j. The device
answers on ``d2h_rsp`` with RspIHitI, RspIHitSE or RspIFwdM. With RspIFwdM its
line on ``d2h_data`` leaves as a write-back on ``fab_wdat`` kind 0 with the
victim's line address, and bogus data is dropped. A back-snoop produces no
``fab_srsp``. The entry frees when the response has arrived and any write-back
has left, and the allocating read's GO may then be sent. A back-snoop waits
while a host snoop of its line that has hit in the filter is outstanding. A
host snoop of its line that has not yet had its filter result does not hold it
back (section 10).

9. Contracts of the neighbours
------------------------------

9.1 Fabric
~~~~~~~~~~

The block relies on the fabric for the following obligations. The protocol
model check assumes them, and a testbench's fabric model must keep them.

1. A completion reaches ``fab_cmp`` no later than any host snoop that the
   fabric orders after that read to the same line.
2. A read's data reaches ``fab_rdat`` in the same cycle as its completion or
   later.
3. The fabric has at most one host snoop to a line outstanding, from its
   ``fab_snp`` transfer until its ``fab_srsp`` and any snoop data have been
   received.
4. The fabric accepts RspI as the answer to a host snoop that crosses a
   write-back of the same line from this block, and takes the line's data from
   the write-back.
5. A write-back that leaves on ``fab_wdat`` is ordered ahead of a read of the
   same line that leaves on ``fab_req`` later, and ahead of a snoop response
   for the same line that leaves on ``fab_srsp`` later. A core that acts on
   such a response, such as the RspI that follows a back-snoop's write-back,
   sees the written data.
6. The fabric serializes a read with the host snoops of its line. A host snoop
   that reaches ``fab_snp`` before the read's completion reaches ``fab_cmp``
   is ordered ahead of the read, and the fabric sends the read's completion
   and data only after it has received that snoop's ``fab_srsp`` and any snoop
   data on ``fab_wdat``. This holds also for a snoop sent before the read's
   ``fab_req`` arrived. The fabric never makes the completion or the data of a
   read wait for the response to a snoop that it ordered after that read.
7. The fabric echoes ``fab_req_tag`` and ``fab_req_cqid`` unchanged on the
   read's ``fab_cmp`` and ``fab_rdat``, sends exactly one completion for each
   read, and one ``fab_rdat`` for each read except RdOwnNoData.

9.2 Link layer
~~~~~~~~~~~~~~

The link layer delivers the H2D transfers of one line to the device in the
order in which the block sends them, across ``h2d_req``, ``h2d_rsp`` and
``h2d_data``. The orders of section 10 are given at the block's ports, and the
device sees them only through this obligation. The protocol model check
assumes it, and a testbench's device model must receive the transfers of one
line in port order.

10. Ordering and conflicts
--------------------------

Requests, snoops and back-snoops can meet on one line or on a shared resource.
The outcome of every such meeting is given in the table below. Where the table
says the order is free, a testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome at the ports
   * - Request to a line that has an outstanding request tracker entry
     - The request waits at the head of the request queue until that entry
       retires, and every later request waits behind it. Its first message
       follows the earlier entry's last one.
   * - Request to a line that has a host snoop or back-snoop in the snoop
       tracker
     - A host snoop is in the snoop tracker from the cycle it leaves the
       ``fab_snp`` queue, through any wait and its filter lookup, whether it
       hits or misses. The request waits at the head of the queue until the
       snoop's response and any data or write-back have left. Its
       ``fab_req``, or its ``h2d_rsp`` for an eviction, is sampled after every
       ``fab_srsp`` and ``fab_wdat`` transfer of that snoop and after its
       ``d2h_rsp`` if it went to the device.

       The request gains priority at the edge after a decision that fails
       only on host snoops or back-snoops of its line or on a grant of its
       set (row on a waiting grant below), with a tracker entry free and no
       earlier request of the line outstanding. It loses priority
       when it takes its entry, or at a decision that fails for want of an
       entry or behind an earlier request of its line, because the fabric may
       hold that request's completion for a snoop queued behind the held one
       (section 9.1, obligation 6). A host snoop of its line sampled while it
       has priority is not issued. That snoop waits at the issue stage, with
       every snoop behind it, until the request has its entry, and then meets
       the entry as in the row on a host snoop sampled after a request. A
       snoop sampled at the same edge as the request, or earlier, is never
       held. Once the request is at the head with an entry free and no
       earlier request of its line, at most two host snoops of its line go
       ahead of it. These are the snoop outstanding then and one sampled
       after that snoop's ``fab_srsp`` and before the request's first failed
       decision. Back-snoops of the line can also go ahead. A host snoop
       sampled while any request has priority spends one more cycle at the
       issue stage, whatever its line.
   * - Request with every tracker entry in use
     - The request waits at the head of the queue for a free entry.
   * - Caching read of a set in which a read has sent its GO and data and the
       filter has not yet taken that read's grant
     - The read waits at the head of the request queue, and every later
       request waits behind it, until the filter has taken the grant, or
       after a failed read the way's return to its earlier state. The read's
       allocation then finds the granted state (section 5.3). RdCurr,
       evictions and unsupported opcodes do not wait for grants. A request
       takes its entry at the first decision at which none of the waits of
       the rows above holds, whichever ends last. A decision that fails on a
       grant counts as one that fails on host snoops for the priority of the
       second row, because the grant needs neither a snoop nor a completion.
   * - Requests to different lines
     - The order of their ``fab_req`` transfers and of their responses is free,
       apart from the case of section 6.1, in which every entry holds a read
       that waits for a ``fab_req`` credit.
   * - Host snoop and request to one line sampled at the same edge
     - The snoop is first. The request's search in the cycle in which the
       snoop takes its snoop tracker entry compares the snoop's line directly,
       so the request waits behind the snoop as in the second row, whether the
       snoop hits or misses. The snoop is answered from the filter as it was
       before the request. This holds when the snoop leaves the ``fab_snp``
       queue at once. A snoop that waits in the queue for any of the reasons
       of section 7 takes its entry later, and the request may take its entry
       first. The snoop is then ordered after the request as in the next row.
       Which order applies is free.
   * - Host snoop sampled after a request to the same line
     - The snoop sees the request's entry if the entry was taken at least one
       cycle before the snoop's tracker search, and the rows below then apply
       by the entry's phase. A request that has not taken its entry before
       that cycle is ordered after the snoop as in the row above, unless the
       snoop was sampled while the request had priority (second row). Which
       case applies otherwise depends on queueing and is free.
   * - Host snoop on a caching read's entry whose completion has not arrived
     - The snoop goes on at once, through the filter, as if no entry existed.
       The fabric has ordered it ahead of the read and completes the read only
       after the snoop's ``fab_srsp`` and data (section 9.1, obligation 6). A
       snoop sent to the device thus has its ``h2d_req`` and its ``d2h_rsp``
       before the read's GO.
   * - Host snoop on a caching read's entry whose completion has arrived, GO
       and data not both sent
     - The snoop waits in the entry. It is issued after GO and data have both
       been sent and the granted state is in the filter, so its ``h2d_req``
       follows the GO and the data. It then hits or misses on the granted
       state. After a grant of I it misses and is answered RspI. After a
       failed read it finds the way as it was before the read (section 5.3).
       It misses and is answered RspI when the read's allocation missed, and
       is sent to the device when the device held the line before the read.
       A snoop whose tracker search falls in the cycle in which the entry
       writes its granted state into the filter is released in that cycle,
       with the same outcome.
   * - Completion and host snoop to one line sampled at the same edge
     - The completion counts as arrived, so the snoop waits behind GO and data
       as in the row above.
   * - Completion sampled after a host snoop to the same line
     - The snoop is ordered ahead of the read, so the completion follows the
       snoop's ``fab_srsp`` and data (section 9.1, obligation 6). The snoop
       has then been answered as in the row on a read whose completion has not
       arrived.
   * - Host snoop on a RdCurr entry or an unsupported-opcode entry, any phase
     - The entry never holds a snoop. The snoop goes on through the filter.
   * - Host snoop on an eviction entry, any phase
     - The snoop waits until the entry retires (response sent, write-back left
       or dropped), then looks the filter up again, misses and is answered
       RspI.
   * - Host snoop to a line with a back-snoop outstanding at its tracker
       search or at its filter result
     - The snoop waits until the back-snoop's response has arrived and any
       write-back has left, then looks the filter up again. It misses and is
       answered RspI, unless a read of the line accepted before the snoop has
       allocated the line in the meantime. This includes a victim chosen while
       the snoop waited in a read's entry, and a victim written into the
       filter in the cycle of the snoop's lookup.
   * - Back-snoop to a line with a host snoop that has hit in the filter
     - The back-snoop waits until the host snoop's response and data have left,
       then is sent. The allocating read's GO waits for it as usual.
   * - Back-snoop to a line with a host snoop that has not had its filter
       result (waiting in a request entry or in its lookup)
     - The back-snoop is sent without waiting. The host snoop then waits for
       it as in the row above. Which of the two rows applies follows from the
       cycles in which the snoop and the read reach the filter, and is free.
   * - Read accepted while its line was in the filter, whose line another read
       then took as a victim before this read allocated
     - The read's ``fab_req`` goes on. Its GO waits until the back-snoop of
       its own line has its response and any write-back has left.
   * - Victim needed with no snoop tracker entry left
     - The allocation retries (section 5.2). Only delay and CNT_RETRY are
       visible. When two victims in consecutive cycles meet one free entry,
       the second retries. A victim whose result comes in the cycle in which a
       host snoop takes the last entry retries too.
   * - All four ways of the set in R
     - The allocation retries as above.
   * - Host snoop with 24 host snoops held, or with every snoop tracker entry
       in use or promised to a victim
     - The snoop waits in the ``fab_snp`` queue with every snoop behind it,
       whether it would hit or miss.
   * - GO and data of one read
     - Either order.
   * - ``fab_srsp`` and ``fab_wdat`` of one snoop
     - Either order.
   * - ``d2h_rsp`` and ``d2h_data`` of one snoop
     - Either order. The block accepts the data before or after the response.
   * - Responses to different snoops
     - The order of their ``fab_srsp`` and ``fab_wdat`` transfers is free. Each
       is named by its host tag. Misses answered from the filter never hold a
       device's answer back for longer than the service pipeline takes to
       serve each waiting snoop tracker entry once, with the update's wait at
       its bank (section 5.3) and the wait for one ``fab_srsp`` credit. The
       answer goes to ``fab_srsp`` ahead of a miss in the cycle in which it is
       served.
   * - Two host snoops to one line
     - Excluded by the fabric contract (section 9.1, obligation 3).
   * - Outbound channel without credit
     - The transfer waits for a credit. Nothing is dropped.
   * - Counter event in the cycle of a clearing write
     - The event may or may not be counted.

11. Registers
-------------

11.1 Register map
~~~~~~~~~~~~~~~~~

The registers are 32 bits wide at the word addresses of ``ahb_haddr[11:2]``.
They live in the clk domain, so ``hrst_n`` does not change them, and ``rst_n``
returns every one to its reset value. The register map is the following.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0xC41A2030
     - [31:16] 0xC41A, [15:8] snoop tracker depth (32), [7:0]
       ``TRACKER_DEPTH``. The reset value is for a depth of 48.
   * - 0x004
     - CTRL
     - RW
     - 0x00000003
     - [0] REQ_EN, [1] CNT_EN
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - [0] INIT_DONE, [14:8] request tracker entries in use, [21:16] snoop
       tracker entries in use, host snoops counted from the cycle in which
       they take their entry
   * - 0x00C
     - CREDITS
     - RO
     - 0x00000000
     - Outbound credit counters: [4:0] h2d_req, [9:5] h2d_rsp, [14:10]
       h2d_data, [19:15] fab_req, [24:20] fab_srsp, [29:25] fab_wdat
   * - 0x010
     - CNT_REQ
     - RW
     - 0
     - D2H requests accepted into the tracker
   * - 0x014
     - CNT_SNOOP
     - RW
     - 0
     - Host snoops sampled on ``fab_snp``
   * - 0x018
     - CNT_SNOOP_HIT
     - RW
     - 0
     - Host snoops sent to the device on ``h2d_req``
   * - 0x01C
     - CNT_BACKSNOOP
     - RW
     - 0
     - Back-snoops sent on ``h2d_req``
   * - 0x020
     - CNT_WRITEBACK
     - RW
     - 0
     - Write-backs (kind 0) sent on ``fab_wdat``
   * - 0x024
     - CNT_RETRY
     - RW
     - 0
     - Filter allocation retries
   * - 0x028
     - CNT_GOERR
     - RW
     - 0
     - GO with state Error sent, for failed reads and unsupported opcodes

Bits not listed read 0 and ignore writes. Writes to RO registers are ignored.
Addresses not listed read 0 and ignore writes, with an OKAY response.

11.2 Control and counters
~~~~~~~~~~~~~~~~~~~~~~~~~

CTRL.REQ_EN enables d2h_req credit returns. Clearing it stops them, and credits
already given stay valid, so the device may still send that many requests.
Setting it again returns the credits that were withheld. CTRL.CNT_EN enables
the counters. The counters are 32 bits and wrap. A write of any value to a
counter clears it. STATUS.INIT_DONE is 0 during the filter initialization after
``rst_n`` and 1 from its end.

12. AHB behaviour
-----------------

The slave is a single AHB-Lite slave without split or retry. An address phase
is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are all high.
Each access crosses to the clk domain and back through a four-phase handshake,
so reads and writes both take wait states. The responses are the following.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response
   * - Read or write, size 2, clk domain running
     - Wait states (``ahb_hreadyout`` low), then OKAY. The data phase ends
       within 12 hclk cycles. A read's data is on ``ahb_hrdata`` in the last
       cycle.
   * - Read or write to an address not in the map
     - As above. A read returns 0 and a write has no effect.
   * - Size other than 2
     - ERROR, and no register is accessed.
   * - IDLE or BUSY transfer, or ``ahb_hsel`` low
     - Zero-wait OKAY.
   * - Any access while the clk domain is in reset
     - ERROR.
   * - Access in flight when the clk domain enters reset
     - ERROR or OKAY. A read that ends OKAY returns the value that the
       register held.

ERROR is the standard two-cycle response. In the first cycle ``ahb_hresp`` is
high and ``ahb_hreadyout`` low, and in the second both are high.

A read takes the register's value at one ``clk`` edge, and returns the value
that the register held just before that edge. The edge follows the address
phase and lies more than three ``hclk`` periods before the edge that ends the
data phase, because the acknowledge returns through a two-flop synchronizer
and the read data is then registered on ``hclk``. A CREDITS field or counter
that changes during the access is thus read at that edge, and later changes
are not returned.

13. Clocks, resets and test
---------------------------

13.1 Clocks
~~~~~~~~~~~

``clk`` runs at 900 MHz and ``hclk`` at 400 MHz, asynchronous to each other.
In scan shift both run at 100 MHz with ``test_mode`` and ``scan_en`` high. No
port is on a divided clock.

13.2 Reset of the clk domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears both stages of a two-flop reset synchronizer in the clk
domain directly, and the logic uses the synchronized reset synchronously. The
domain is in reset as soon as ``rst_n`` is low, and the logic is reset at the
first edge at which ``rst_n`` is low (edge 0). Transfers sampled from edge 0
until the release are not taken. Any low pulse on ``rst_n`` resets the whole
domain, also one that no edge samples.

The release passes both stages and takes two edges, counted afresh. If
``rst_n`` is first sampled high at edge 0, the clk domain is out of reset from
edge 2, and inputs sampled at edge 2 and later are taken. A credit return
sampled before edge 2 is lost. Because ``rst_n`` is asynchronous at the pin,
the synchronizer can first sample it high one edge later than a neighbour
does, so a neighbour cannot tell which of its own edges is edge 2. The
neighbours therefore start their outbound credit returns from the block's
first credit return (section 3.3). While the domain is in reset, and during
the initialization that follows, every ``*_valid`` and ``*_crd_rtn`` output is
0.

``rst_n`` is the port's reset. It is asserted together with the link layer's
reset (link down, device cache invalidated) and with the fabric port's reset of
the credits, tags and snoops that it holds for this agent. ``hclk`` and
``hrst_n`` carry on. A reset of the clk domain clears the filter, both trackers,
the counters, the credits and every register. After it the filter is
initialized for 256 cycles, during which no credit is returned and so no
transfer can arrive. The first credit returns follow, no earlier than edge 258
after the release at edge 0, on all inbound channels in the same cycle (on
d2h_req only if CTRL.REQ_EN is then 1). From the first edge at which ``rst_n``
is low until these first returns, the block drives no ``*_crd_rtn``. After a
low pulse that no edge samples, a neighbour can still sample a return that the
block drove before the reset, so a neighbour ignores the returns that it
samples at the first three edges at which it sees ``rst_n`` high.

The AHB bridge sees the clk domain's reset through a synchronized status flag.
While it sees the reset, every access ends with ERROR. An access in flight
when the clk domain enters reset ends with ERROR or OKAY, and a read that ends
OKAY returns the value that the register held. An access that starts 8 or more hclk cycles after
``rst_n`` rises completes normally. One that starts earlier may end with
ERROR or complete normally. An access that starts 8 or more hclk cycles after
``rst_n`` falls, while it is still low, ends with ERROR.

13.3 Reset of the hclk domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hrst_n`` resets only the AHB bridge. Register settings, counters and the clk
domain's traffic are untouched. It passes a reset synchronizer of the same
kind in the hclk domain, and any low pulse on ``hrst_n`` resets the bridge. At
the first hclk edge at which ``hrst_n`` is low (edge 0) no request into the
clk domain is raised, an access not yet issued is dropped and the write data
register is not loaded. From then on ``ahb_hreadyout`` is 1 and ``ahb_hresp``
is 0. A request raised before edge 0 may still complete in the clk domain with
its own data, so an interrupted write leaves the register with its old value
or with the write's data.

At the release, an address phase sampled at any hclk edge with ``hrst_n``
high is taken and held with wait states while the bridge leaves reset. It then
completes or ends with ERROR as section 12 gives, and its data phase still
ends within 12 hclk cycles. After the release the bridge starts no new access
into the clk domain until the acknowledge of the old one has been seen low.

13.4 Test mode
~~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` are 0 in functional operation. In ``test_mode``
each reset pin drives its domain directly, bypassing the synchronizer, and the
clock gates are held open while ``scan_en`` or ``test_mode`` is high. Scan is
inserted after synthesis in 16 chains, chains 0 to 14 on ``clk`` and chain 15 on
``hclk``. In the RTL ``scan_in`` is ignored and ``scan_out`` is 0.

With ``test_mode`` high and ``scan_en`` low the clocks and the functional logic
keep running, but every clock gate is open, so each register behind a gate
loads its input at every ``clk`` edge. These registers are the line address
rows of both trackers, the slots of the ``d2h_req`` and ``fab_snp`` queues, the
data buffer slots, the data output registers and the counters. The counters
still count correctly, because a counter that has no event loads its own value.
The other gated registers no longer keep what was written into them. Every
request tracker entry then holds one and the same line, taken from
``d2h_req_addr`` a few cycles earlier whether ``d2h_req_valid`` is high or not.
A host snoop of any other line finds no entry and goes on through the filter at
once, even while an eviction of its line waits in the tracker for its GO.
Transfers in this state follow no other rule of this document. ``rst_n`` is
asserted after ``test_mode`` falls and before functional operation resumes.

14. Latency and throughput
--------------------------

Requests are taken and allocated at one a cycle while tracker entries are
free. In a cycle with an allocation the other tracker steps wait, apart from a
filter grant (section 6.1).

14.1 Fixed latencies
~~~~~~~~~~~~~~~~~~~~

The latencies below hold without contention. That means the needed outbound
credit is held, the block has no other work in its queues or in the line's
filter bank, a tracker entry is free, fewer than 24 host snoops are held and
a snoop tracker entry is free, the line meets no other request or snoop, no
read of its set waits for its grant, and no allocation retries.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - From, to
     - Cycles
     - Note
   * - ``fab_snp`` of a filter miss to its ``fab_srsp`` RspI
     - exactly 5, or 6 while a request has priority (section 10)
     - The requirement allows 6.
   * - ``d2h_req`` of a read to its ``fab_req``
     - at most 6
     -
   * - ``fab_cmp`` to the read's ``h2d_rsp`` GO
     - at most 3
     - No back-snoop outstanding for the read's line or its victim.
   * - Later of a read's GO and data to the ``h2d_req`` of a host snoop
       held in the read's entry
     - at most 16
     - Each host snoop of a line in the same filter bank that is sampled on
       ``fab_snp`` in between may add one cycle.
   * - AHB data phase
     - at most 12 hclk
     - clk domain running.

A caching read that meets a grant of its set waiting to be taken (section 10)
takes its tracker entry two or three cycles after the filter takes the grant,
when nothing else holds it, and every request behind it in the queue waits as
well. The wait follows the grant through the tracker's grant pick and its
filter bank, so it grows with the other grants, updates and host snoop lookups
of that bank. Reads of other sets are delayed only while they queue behind
such a read.

14.2 Sustained workload
~~~~~~~~~~~~~~~~~~~~~~~

The throughput goal is measured on a workload of reads to new lines with the
filter full, so that every allocation takes a victim and a back-snoop. The
fabric model answers each read with completion and data in one cycle, timed so
that a tracker entry is held 128 cycles from allocation to release. With the
block's budgets of 6 and 3 cycles that is 119 cycles from ``fab_req`` to
``fab_cmp``. The device model answers every snoop within 40 cycles, answers a
victim that it holds modified with RspIFwdM and data, and drops clean lines
without an eviction message.

The workload prints ``FIGURE lines_per_kcycle N`` and ``FIGURE tracker_depth N``,
the latter read from the RTL package. The goal is

   lines_per_kcycle x 12.8 / tracker_depth >= 98

which is 98% of the depth over a 128-cycle round trip, or 367.5 lines per
1,000 cycles at the depth of 48. The directed snoop-miss run prints
``FIGURE snoop_miss_cycles N`` with a goal of at most 6.

14.3 Reads mixed with evictions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Evictions share the request tracker with reads. For a mix in which every read
is followed by a DirtyEvict of another line, and the device returns write-pull
data 24 cycles after its GO_WritePull, an eviction holds an entry about 34
cycles. The rate is then about 48 x 1,000 / (128 + 34), or 296 reads and 296
evictions per 1,000 cycles at the depth of 48. The mixed run reports its rate
against this figure, and it is not a sign-off goal.
