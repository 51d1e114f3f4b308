===================================
Avocet-PIMS interface specification
===================================

Avocet-PIMS receives jobs, micro-op programs and input vectors from the host
on a credit-controlled 512-bit port, drives the two subchannels of a DDR5 PIM
module through two DFI 5.1 interfaces at a 1:4 ratio, and returns the finished
FP32 outputs to the host on a 512-bit port. Its registers are reached over a
byte-serial ring. This document specifies everything that can be seen at
those ports and registers in release 1.1. The DDR5-8000 grade differs from it
only in the points given in section `DDR5-8000 grade`_, and release 2.2 adds
the hold bits of section `Hold bits`_ to the grade.

Cycle counts are ck_core cycles (1,111 ps) unless another clock is named. A
timing rule of n cycles from one DRAM command to another lets the second
appear at the DFI port n cycles after the first and no earlier. ``LANES`` is 8
in this release. Figures that depend on it give the value at LANES 4 as well.


Ports
=====

Every data port is registered next to its pin. A budget is the largest delay
of the outside path, counted from the mean clock arrival at the port
registers. The outside minimum is half the budget for inputs and zero for
outputs. In the DFI rows, ``dfiN`` stands for ``dfi0`` (subchannel 0) and
``dfi1`` (subchannel 1).

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 12 18 31

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget, notes
   * - ``ck_core``
     - in
     - 1
     - 
     - south
     - 900 MHz, from the DRAM-side PHY
   * - ``ck_host``
     - in
     - 1
     - 
     - north
     - 450 MHz, edge aligned with ck_core
   * - ``ck_ring``
     - in
     - 1
     - 
     - west
     - 100 MHz, asynchronous to all
   * - ``ck_scan``
     - in
     - 1
     - 
     - west
     - 100 MHz, shift mode only
   * - ``rst_core_n``, ``rst_host_n``, ``rst_ring_n``
     - in
     - 1 each
     - asynchronous
     - west
     - active low, at most 1.111 ns to the synchronizer
   * - ``host_in_data``
     - in
     - 512
     - ck_host
     - north, west half
     - 1,100 ps
   * - ``host_in_valid``
     - in
     - 1
     - ck_host
     - north, west half
     - 1,100 ps
   * - ``host_in_credit``
     - out
     - 1
     - ck_host
     - north, west half
     - 1,100 ps, one credit per high cycle
   * - ``host_ready``
     - out
     - 1
     - ck_host
     - north, west half
     - 1,100 ps
   * - ``host_out_data``
     - out
     - 512
     - ck_host
     - north, east half
     - 1,100 ps
   * - ``host_out_valid``
     - out
     - 1
     - ck_host
     - north, east half
     - 1,100 ps
   * - ``dfiN_address``
     - out
     - 56
     - ck_core
     - south, middle
     - 445 ps, phase p in bits [14p+13:14p]
   * - ``dfiN_cs_n``
     - out
     - 4
     - ck_core
     - south, middle
     - 445 ps, bit p for phase p, active low
   * - ``dfiN_wrdata``
     - out
     - 256
     - ck_core
     - south, west
     - 445 ps, phase p in bits [64p+63:64p]
   * - ``dfiN_wrdata_en``
     - out
     - 4
     - ck_core
     - south, west
     - 445 ps
   * - ``dfiN_rddata_en``
     - out
     - 4
     - ck_core
     - south, middle
     - 445 ps
   * - ``dfiN_rddata``
     - in
     - 256
     - ck_core
     - south, east
     - 445 ps, phase p in bits [64p+63:64p]
   * - ``dfiN_rddata_valid``
     - in
     - 4
     - ck_core
     - south, east
     - 445 ps
   * - ``dfiN_init_start``
     - out
     - 1
     - ck_core
     - south, middle
     - 445 ps
   * - ``dfiN_init_complete``
     - in
     - 1
     - ck_core
     - south, middle
     - 445 ps
   * - ``dfiN_phyupd_req``
     - in
     - 1
     - ck_core
     - south, middle
     - 445 ps
   * - ``dfiN_phyupd_ack``
     - out
     - 1
     - ck_core
     - south, middle
     - 445 ps
   * - ``dfiN_reset_n``
     - out
     - 1
     - ck_core
     - south, middle
     - 445 ps, DRAM reset through the PHY
   * - ``ring_in_data``
     - in
     - 8
     - ck_ring
     - west
     - 5 ns
   * - ``ring_in_valid``
     - in
     - 1
     - ck_ring
     - west
     - 5 ns
   * - ``ring_out_data``
     - out
     - 8
     - ck_ring
     - west
     - 5 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ck_ring
     - west
     - 5 ns
   * - ``scan_in``
     - in
     - 16
     - ck_scan
     - west
     - 5 ns, shift mode
   * - ``scan_out``
     - out
     - 16
     - ck_scan
     - west
     - 5 ns, shift mode
   * - ``scan_en``
     - in
     - 1
     - ck_scan
     - west
     - 5 ns, shift mode, 0 in func
   * - ``scan_mode``
     - in
     - 1
     - 
     - west
     - static, 1 in shift, 0 in func

In shift mode only the scan ports are timed, and in func mode ``scan_out`` is
not observed.


Host interface
==============

Credits and host_ready
----------------------

The host sends a word by driving ``host_in_valid`` high for one ck_host cycle
with the word on ``host_in_data``. It may do so only while it holds a credit,
and each word spends one. A high cycle of ``host_in_credit`` gives the host
one credit. The block never holds more than 64 words.

``host_ready`` is high when the block takes words. It rises only once both
rst_host_n and rst_core_n have ended, the ingress FIFO is clear and any abort
has finished, and at most 5 ck_host cycles after the last of these conditions
holds. After ``host_ready`` rises, the block grants 64 credits, one per
ck_host cycle at most, the first no earlier than the first cycle in which
``host_ready`` is high. After that it returns one credit for each word that it
takes out of the FIFO, again at most one per ck_host cycle. No credit is sent
while ``host_ready`` is low.

When ``host_ready`` falls, the host drops every credit that it holds. Words
that arrive while ``host_ready`` is low are discarded, including words that
were already on their way when it fell. ``host_ready`` falls because of a
reset (see `Resets`_).

Messages
--------

The word stream is a sequence of messages. Each message starts with a header
word whose bits [3:0] give its type, and its payload words follow it directly.
Header bits not listed below are ignored and should be 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 44 30

   * - Type
     - Message
     - Header fields
     - Payload
   * - 1
     - micro-op block
     - [15:8] word count minus 1 (0 to 15). [16] write into the micro-op
       memory of subchannel 0. [17] write into that of subchannel 1.
     - 1 to 16 words, each 8 micro-ops, micro-op i in bits [64i+63:64i]
   * - 2
     - vector block
     - [15:8] segment count minus 1 (0 to 255)
     - 1 to 256 words, each one segment of 32 BF16, element i in bits
       [16i+15:16i]
   * - 3
     - job descriptor
     - see `Job descriptor`_
     - none
   * - other
     - 
     - The word is dropped, HDR_ERR is set, and the next word is read as a
       header.
     - 

A job descriptor closes a job. The micro-op and vector blocks received since
the previous descriptor belong to it. Micro-ops are written at consecutive
addresses from the start of the job's half of each memory named in the header.
Each micro-op memory keeps its own write address, so a block continues in each
memory where the job's last block for that memory ended. A block with both
bits 16 and 17 set writes the same micro-ops into both memories, and one with
neither set is read and discarded. Vector segments are written at consecutive
addresses from the start of the job's half, wrapping modulo 256, and a second
vector block continues where the first ended.

Job descriptor
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Bits
     - Field
     - Range
   * - [3:0]
     - type, 3
     - 
   * - [15:8]
     - number of output groups G, minus 1
     - G from 1 to 256
   * - [23:16]
     - tiles per group T, minus 1
     - T from 1 to 256
   * - [31:24]
     - segments per tile S
     - 1 to 255
   * - [37:32]
     - blocks per group B (a block is 16 outputs)
     - 1 to 63
   * - [56:40]
     - base row
     - 0 to 131,071

A job has G x B x 16 outputs. The block checks the following rules and sets
JOB_ERR when one is broken:

- S is not 0 and B is not 0.
- G x B x 16 is at most 128 x LANES (G x B at most 64 at LANES 8, 32 at
  LANES 4).
- T x S is at most the number of vector segments loaded for the job.
- At most 128 micro-ops are loaded for the job into each micro-op memory.

A job that breaks a rule is dropped together with its blocks. It takes no job
number, issues no DRAM command, returns no output word and is not counted in
JOBS_DONE. The next job loads into the same halves.

Job numbering and loading
-------------------------

Jobs are numbered from 0 in the order of their accepted descriptors,
starting again after every ck_core reset and every abort. Job n uses half n mod 2 of the input-vector
memory and of both micro-op memories, starting at address 128 x (n mod 2), and
partial-sum bank n mod 2.

Every write into a half waits until all earlier jobs that use that half, as
owner or by a vector block that wrapped into it, have made their last read of
it on both subchannels. A job's first tile waits until its partial-sum bank
has drained job n-2. While a write waits, the block takes no further word from
its FIFO, so the wait shows at the host as credits held back. The word that
waits has already been taken from the FIFO, and its credit is returned.

Micro-ops
---------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Bits
     - Micro-op
     - Field
   * - [63:60]
     - all
     - op: 0 END, 1 ACT, 2 MAC, 3 RDRES, 4 PRE. Any other value sets UOP_ERR
       and acts as END.
   * - [59:52]
     - MAC, RDRES
     - repeat count n minus 1 (n from 1 to 256). ACT and PRE ignore it and
       issue once.
   * - [16:0]
     - ACT
     - row offset
   * - [6:0]
     - MAC
     - first column
   * - [15:8]
     - MAC
     - first segment offset
   * - [19:16]
     - MAC
     - accumulator slot
   * - [19:16]
     - RDRES
     - first accumulator slot
   * - [29:24]
     - RDRES
     - first block offset

Bits not listed for an op are ignored. Sequencer s runs the output groups g
with g mod 2 = s in rising order, and for each group the tiles t = 0 to T-1 in
rising order. For each tile it runs the job's program from the start of the
job's half to the first END. The commands of group g, tile t are as follows:

- ACT opens row (base row + g x T + t + row offset) mod 2^17.
- MAC repetition k (k = 0 to n-1) uses column (first column + k) mod 128, the
  given slot, and the vector segment at address (128 x (job mod 2) + t x S +
  first segment offset + k) mod 256.
- RDRES repetition k reads slot (first slot + k) mod 16 into output block
  g x B + first block offset + k.
- PRE closes the row.

Every job queues a MARK on each subchannel after its last command there, also
when it has no group on that subchannel. The MARK issues no DRAM command.

A tile program must follow these rules, which the block does not check:

- It ends with END, opens its row with one ACT before any MAC or RDRES and
  closes it with one PRE.
- It reads each of the group's B blocks exactly once (block offsets 0 to B-1),
  so a job issues G x T x B result reads.
- Every slot that its MACs accumulate into is read by a later RDRES of the
  same tile.

A job's vector segments must not exceed 256, and a subchannel needs a program
for every job that has a group on it. A job that loads no micro-ops into a
memory runs the program that its half of that memory holds. A MAC that reads a
segment address that its job did not load reads an undefined value. A host
that breaks any of these rules gets undefined results, and a job may never
finish. A host reset recovers the block.

Output words
------------

A job's outputs leave as G x B words in block order. Word k holds outputs 16k
to 16k+15, output j of the word in bits [32j+31:32j], which is the sum for
MAC unit j of block k. Each word is marked by ``host_out_valid`` high for one
ck_host cycle, at most one word per cycle (one word per two cycles at LANES
4). Jobs leave strictly in job order. There is no backpressure, so the host
must take every word.


DFI interface
=============

Each subchannel has its own DFI 5.1 interface at a 1:4 ratio, with four phases
per ck_core cycle, phase 0 first in time. Both interfaces follow the rules
below independently.

Commands
--------

A subchannel receives at most one command per ck_core cycle. A command
occupies phases 0 and 1 of its cycle. ``dfiN_cs_n`` is 4'b1110 (low in phase
0 only), the address carries the first CA word W0 in phase 0 and the second
word W1 in phase 1, and phases 2 and 3 carry 14'h3FFF. In a cycle without a
command, ``dfiN_cs_n`` is 4'hF and the address is all ones. The two-word
layout follows the DDR5 SDRAM standard, command truth table. ACTab, MACab
and RDRES carry the all-bank marker W0[10:6] = 5'b11111 in place of the bank
and bank group, and ACTab is told apart by W0[1:0] = 2'b00, since every other
code has bits [1:0] of 01 or 11. PREab and REFab are the standard's precharge
all and refresh all, with W0[10] (CA10) low. The chip ID is 0.

.. list-table::
   :header-rows: 1
   :widths: 10 40 34 16

   * - Command
     - W0
     - W1
     - W0 value
   * - ACTab
     - [1:0] 00, [5:2] row[3:0], [10:6] 11111, [13:11] 000
     - [12:0] row[16:4], [13] 0
     - 14'h07C0 with the row bits
   * - MACab
     - [4:0] 01101, [5] 0, [10:6] 11111, [13:11] 000
     - [6:0] column, [10:7] slot, [13:11] 000
     - 14'h07CD
   * - RDRES
     - [4:0] 11101, [5] 0, [10:6] 11111, [13:11] 000
     - [3:0] slot, [13:4] 0
     - 14'h07DD
   * - PREab
     - [4:0] 01011, [5] 0, [9:6] 1111, [10] 0, [13:11] 000
     - 14'h3FFF
     - 14'h03CB
   * - REFab
     - [4:0] 10011, [5] 0, [9:6] 1111, [10] 0, [13:11] 000
     - 14'h3FFF
     - 14'h03D3

MACab and RDRES are the PIM device's commands on the standard's WRITE and READ
codes, and their second word is the device's own. Both carry W0[5] (CA5,
BL*) low, so the device's mode register must select the fixed burst length
of 16.

Write data
----------

The PHY's write latency (tphy_wrlat and tphy_wrdata, DFI 5.1 specification,
write data interface) must be set to take the write data in the cycles given
here. For a MACab at the port in cycle P, ``dfiN_wrdata_en`` is 4'hF in cycles
P+3 and P+4. In phase p of cycle P+3, ``dfiN_wrdata`` carries bits
[64p+63:64p] of the MAC's vector segment, and in phase p of cycle P+4 bits
[256+64p+63:256+64p]. ``dfiN_wrdata_en`` is 0 in every other cycle, and the
write data is then of no meaning. MACab commands are at least 4 cycles apart,
so the write data of two MACs never overlap.

Read enable and read data
-------------------------

For an RDRES at the port in cycle P, ``dfiN_rddata_en`` is 4'hF in cycles
P + RDEN and P + RDEN + 1, where RDEN is the value of T_RDEN, and 0 in other
cycles. The PHY returns the result burst under these rules (DFI 5.1
specification, read data interface):

- The burst arrives as 8 phase words of 64 bits on 8 consecutive phases, each
  marked by ``dfiN_rddata_valid`` of its phase, and may start in any phase.
  Phase word i holds bits [64i+63:64i] of the burst, that is the results of
  MAC units 2i and 2i+1.
- The delay from ``dfiN_rddata_en`` to ``dfiN_rddata_valid`` is fixed for each
  subchannel between PHY updates, from 0 to 16 cycles (TPHY_RDLAT_MAX).
- The delays from RDRES to its data on the two subchannels differ by at most 4
  cycles. This is a training bound of the PHY.
- Bursts return in the order of their RDRES.
- Data in a phase whose valid bit is 0 is ignored. The PHY returns no data
  without a read enable.

A ck_core reset returns T_RDEN to 12 with the other registers, but the read
enables of an RDRES issued before the reset still leave in cycles P + RDEN and
P + RDEN + 1 with the RDEN under which it issued, also where those cycles fall
inside the reset. An RDRES after the reset uses 12 until T_RDEN is written
again, so a PHY that runs with another value needs the register written again
before CTRL.enable (see `Boot order`_).

Initialization and dfi_reset_n
------------------------------

After a ck_core reset, ``dfiN_init_start`` is high from cycle 1, then falls 2
cycles after the first cycle from cycle 0 on in which ``dfiN_init_complete``
is high. No command is issued before that. ``dfiN_reset_n`` drives the DRAM
reset through the PHY. In a ck_core reset ``dfiN_reset_n`` falls if
``dfiN_init_complete`` is low, also after it has been seen high, and otherwise
stays 1. Once low, it rises at the end of the post-reset wait of TRFC_MAX
cycles (see `After a ck_core reset`_). A PHY that holds
``dfiN_init_complete`` high through a later ck_core reset therefore keeps the
DRAM out of reset, and the DRAM keeps its contents, the stored weights
included. The DRAM's own initialization after its reset is carried out by the
PHY.

PHY update
----------

While ``dfiN_phyupd_req`` is high, the scheduler of that subchannel issues no
new ACTab. An ACTab can still appear in the cycle after the first cycle in
which ``dfiN_phyupd_req`` is high, and none later while it stays high. The
tile in progress continues up to and including its PREab, and every refresh
owed is issued. Once no row is open, no refresh is owed, no write data is
pending and no read return is outstanding, ``dfiN_phyupd_ack`` rises and stays
high until ``dfiN_phyupd_req`` falls. It then falls within 2 cycles. No
command is issued while ``dfiN_phyupd_ack`` is high. Refreshes that fall due
during the update are owed and issue before the next ACTab.

At the ports, the acknowledge rises no later than the latest of these cycles:

- 2 cycles after the first cycle in which ``dfiN_phyupd_req`` is high
- 1 cycle after the last PREab or REFab
- 6 cycles after the last MACab
- 6 cycles on subchannel 0 and 7 on subchannel 1 after the last phase with
  ``dfiN_rddata_valid`` high (5 when the other subchannel returns no data at
  the same time), because the collector takes the entries of both subchannels
  one a cycle, those of subchannel 0 first

The last bound holds where T_RTP + T_RP + T_RCD is at least 8 (37 at the
reset values, 42 in the grade). At smaller values an entry can wait while the
update of the previous tile is still in the collector's adder, and the
acknowledge can come later.

At the reset timing values, the acknowledge can take the rest of the longest
tile (1,328 cycles for S 255 and B 63), a REFab and the read round trip, about
1,400 cycles, plus tRFC for each further refresh owed. The PHY's limit on the
update response time (DFI 5.1 specification, update interface) must allow for
this.


DRAM-side semantics
===================

Each subchannel is one all-bank PIM device behind its PHY. The block relies on
the following behaviour, which the testbench's DRAM model implements together
with a check of every timing rule.

- ACTab opens the given row in every bank, PREab closes it, and REFab
  refreshes every bank.
- The subchannel has 16 MAC units, and unit u has 16 FP32 accumulators,
  acc[u][0] to acc[u][15]. MACab(column, slot) with its BL16 write data v (32
  BF16) adds the dot product of v with unit u's weights at that column of the
  open row to acc[u][slot]. This arithmetic belongs to the device and is
  defined by the DRAM model, not by the block.
- RDRES(slot) returns acc[u][slot] of the 16 units as one BL16 burst, unit u in
  bits [32u+31:32u], and clears them.
- ACTab also clears every accumulator of the subchannel, so each tile starts
  from zero in the device. RDRES clears the slots it returns.
- The DRAM's write latency, MAC latency and bus turnaround are covered by tWTR
  and tWR.

A tile cut short by an abort or a ck_core reset can leave partial values in
the accumulators, but the next ACTab clears them, so no residue reaches a
later job.


Timing registers
================

The reset values are for DDR5-7200 at a ck_core period of 1,111 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 8 7 9 10 54

   * - Register
     - Address
     - Bits
     - Reset
     - ns
     - Rule
   * - T_RCD
     - 0x10
     - 6
     - 15
     - 16.7
     - ACTab to MACab or RDRES
   * - T_RAS
     - 0x11
     - 7
     - 29
     - 32.2
     - ACTab to PREab
   * - T_RP
     - 0x12
     - 6
     - 15
     - 16.7
     - PREab to ACTab or REFab
   * - T_CCD
     - 0x13
     - 4
     - 4
     - 4.4
     - MACab or RDRES to MACab or RDRES. Values below 4 read back as written
       and act as 4, the collector's rate.
   * - T_RTP
     - 0x14
     - 5
     - 7
     - 7.8
     - RDRES to PREab
   * - T_WR
     - 0x15
     - 6
     - 30
     - 33.3
     - MACab to PREab, write recovery with the MAC latency
   * - T_WTR
     - 0x16
     - 6
     - 24
     - 26.7
     - MACab to RDRES, the sum of write latency (15), burst (2), MAC latency
       (4) and turnaround (3)
   * - T_RFC
     - 0x17
     - 9
     - 266
     - 295.5
     - REFab to any command
   * - T_REFI
     - 0x18
     - 13
     - 3,510
     - 3,900
     - refresh interval
   * - T_AAW
     - 0x19
     - 10
     - 512
     - 568.9
     - length of the activation window
   * - N_AAW
     - 0x1A
     - 4
     - 4
     - 
     - ACTab allowed in any T_AAW cycles. Values above 8 (NAAW_MAX) act as 8,
       and 0 stops every ACTab.
   * - T_RDEN
     - 0x1B
     - 4
     - 12
     - 13.3
     - RDRES to ``dfiN_rddata_en``. Values below 2 act as 2.

Both subchannels use the same registers. A register reads back the value last
written in its width, and wider bits of a write are ignored.

Writes while traffic runs
-------------------------

A timing register written over the ring is used from the issue decision of
cycle W+1, where W is the cycle in which the write is applied (see `Register
access`_). N_AAW is used from the decision of cycle W+2, because the decision
reads a registered window-open flag, which is computed in cycle W+1 from the
new value. After a write of N_AAW that opens the window, an ACTab that only
the window held back therefore appears at the DFI port in cycle W+3.

A timer that is already running keeps counting from the value that it was
loaded with, and the new value applies from its next load. This holds for the
window counters and the refresh interval counter as well. T_RFC does not
change the post-reset wait, which uses the constant TRFC_MAX.

T_RDEN may be written only while no result read is outstanding, for example
after a ck_core reset before CTRL.enable is written. A change while reads are
in flight could move their read enables out of order, and the outcome is
undefined.


Issue rules
===========

Each scheduler decides once per cycle, for the command at the head of its
queue or for a REFab, with every check and timer update in that cycle. A
command that passes its checks appears at the DFI port in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - Command
     - Issues when
     - Starts
   * - ACTab
     - At the head of the queue. No row open. tRP since PREab and tRFC since
       REFab. Window not full. No refresh owed. No PHY update requested or
       acknowledged. Initialization complete and the post-reset sequence done.
     - tRCD, tRAS, one window counter
   * - MACab
     - At the head of the queue. Row open. tRCD since ACTab. tCCD since the
       last MACab or RDRES. In the subchannel's vector slot. No PHY update
       acknowledged.
     - tCCD, tWTR, tWR, write data
   * - RDRES
     - At the head of the queue. Row open. tRCD since ACTab. tWTR since the last
       MACab. tCCD since the last MACab or RDRES. In the subchannel's pacing
       slot. Fewer than 8 result reads of this subchannel outstanding. No PHY
       update acknowledged.
     - tCCD, tRTP, one outstanding read
   * - PREab
     - At the head of the queue. tRAS since ACTab. tRTP since the last RDRES.
       tWR since the last MACab. No PHY update acknowledged.
     - tRP
   * - MARK
     - At the head of the queue. Retired at once, with no DFI command.
     - release of the job's vector half on this subchannel
   * - REFab
     - Not from the queue. A refresh owed. No row open. tRP since PREab and
       tRFC since the last REFab. No PHY update acknowledged. Goes before any
       ACTab.
     - tRFC, one refresh fewer owed

A result read stays outstanding until the collector has taken its whole burst.

A command appears no later than the first cycle, from the second after the
previous command of its subchannel, that its rules allow. The ACTab that opens
a tile can come up to the later of cycle W+7 and 5 cycles after the previous
command, and the ACTab that opens a job's first tile on the subchannel up to
the later of cycle W+7 and 7 cycles after it, where W is the cycle in which
CTRL.enable last became 1, and the job was accepted and its partial-sum bank
had drained job n-2 by the cycle of that previous command.

Vector and pacing slots
-----------------------

A free-running counter c counts ck_core cycles from 0 in the first cycle out
of a ck_core reset, and the slots refer to the cycle of the decision:

- Vector slot. Subchannel 0 issues MACab only when c is even, subchannel 1
  only when c is odd, because the input-vector memory has one port.
- Pacing slot at LANES 8. Subchannel 0 issues RDRES only when c mod 4 is 0,
  subchannel 1 only when c mod 4 is 2. This holds the result bursts to one
  every 2 cycles over both subchannels, the collector's rate.
- Pacing slot at LANES 4. Subchannel 0 issues RDRES only when c mod 8 is 0,
  subchannel 1 only when c mod 8 is 4.

At the DFI ports this means that MACab commands of the two subchannels never
appear in cycles of the same parity, and that RDRES commands of one
subchannel appear a multiple of 4 cycles apart and those of the two
subchannels at least 2 cycles apart (8 and 4 at LANES 4).

Refresh
-------

A free-running counter expires every tREFI cycles. At a constant T_REFI, the
n-th expiry after a ck_core reset is in cycle n x tREFI - 1, and the refresh
that it adds is owed from cycle n x tREFI. Each expiry adds one to the number
of refreshes owed, and each REFab subtracts one. Four refreshes (the DRAM's
postponement limit) are owed after a ck_core reset, because the reset loses
the count and the DRAM may have postponed that many. While any refresh is owed
no ACTab issues, so a refresh that falls due during a tile waits for its PREab
and tRP and then goes first. A refresh is never lost, and over any long run
REFab issue at an average interval of exactly tREFI.

The count saturates at 8. REF_ERR is set when an expiry would take it above
4, the limit on postponed refreshes (DDR5 SDRAM standard, refresh section).
The REF_ERR event of the n-th expiry is in cycle n x tREFI + 1 for the STATUS
rule of `Register map`_.
REFab issues whether jobs run or not, and also during an abort.

Activation window
-----------------

Each subchannel has NAAW_MAX (8) window counters. Each ACTab loads a free one
with tAAW, and it counts down to 0. The window is full while the number of
running counters is at least NAAW. In any tAAW consecutive cycles there are
therefore at most NAAW ACTab on a subchannel. All eight counters are loaded
with tAAW at a ck_core reset, so the window starts full.


Accumulation
============

Every output is accumulated in FP32 by the collector, with a result that is
fixed bit for bit. For output u of block k, with k = g x B + b, let p(t) be
the FP32 value that the RDRES of block k in tile t returns for MAC unit u. The
output is::

    add( ... add(add(+0.0, p(0)), p(1)) ... , p(T-1))

with the additions in tile order. All tiles of a group run on one subchannel
in that order, and no two groups share an output, so the order of returns
between groups or subchannels does not change any result.

``add`` is binary32 addition as in the IEEE standard for floating-point
arithmetic, rounding to nearest even, with these exceptions:

- A subnormal input is taken as zero of the same sign.
- A subnormal result is flushed to zero with the result's sign.
- Any NaN input, and the sum of infinities of opposite sign, give 0x7FC00000.
- An overflow gives infinity with the result's sign.
- An exact zero from x + (-x) is +0, and (-0) + (-0) is -0.


Register ring
=============

Packets
-------

The ring is byte serial, one byte per ck_ring cycle with
``ring_in_valid`` high. A packet is six bytes on six consecutive cycles.
Packets may follow each other with no gap.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Byte
     - Contents
   * - 0
     - [7:4] destination node, [3:2] op (01 write, 10 read, 11 response, 00
       none), [1:0] 0
   * - 1
     - register address
   * - 2 to 5
     - data, byte 2 holding bits [7:0] (little endian). Ignored in a read.

The node counts bytes from the first valid cycle after a cycle with
``ring_in_valid`` low, six to a packet. After ``rst_ring_n`` the node takes
nothing until it has seen such a cycle, so a packet that was under way when
the reset ended is skipped whole. A run of valid bytes whose length is not a
multiple of six is an error of the sender. An incomplete request for node 0 is
dropped, and incomplete packets for other nodes are forwarded as they are. The
output is framed in the same way, so a downstream node sees each forwarded
packet as it came, and an incomplete packet leaves with at least one cycle of
``ring_out_valid`` low after it.

This block is node 0. A write or read for node 0 is consumed, and nothing is
sent in its place. Every other packet, a response or an op of 00 included, is
forwarded unchanged, each byte two ck_ring cycles after it arrives (the
input and output port registers).

After the register access completes, the node sends a response to node 0xF
(the ring master). Its byte 0 is 0xFC, byte 1 the address, and bytes 2 to 5
the value written, or the value read. The response starts no later than 16
ck_ring cycles after the last byte of the request, and at a packet boundary
of the output. Bytes to be forwarded that arrive meanwhile wait in a holding
buffer of six bytes, so the forwarded stream falls up to six cycles behind and
catches up in cycles with ``ring_in_valid`` low, other than a cycle that ends
an incomplete packet.

The sender must leave at least 64 ck_ring cycles from the start of one packet
for node 0 to the start of the next, and at least six cycles with
``ring_in_valid`` low between them. A packet for node 0 that arrives while
the previous access or its response is still open is dropped without a
response.

Register access
---------------

The node passes the address, the data and the write flag to ck_core with a
four-phase request and acknowledge, each through a two-flop synchronizer, and
holds them stable while the request is high. The request rises at the
ck_ring edge after the one at which the node takes the packet's last byte
from ``ring_in_data``. A write is applied in one ck_core cycle, whole or not
at all, and this document calls that cycle W. It is the cycle that starts at
the second rising edge of ck_core after the request rises. Where a ck_core
edge comes within the synchronizer's setup and hold window of that ck_ring
edge, W can be one cycle later.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x41504D53
     - block identifier ('APMS')
   * - 0x01
     - CTRL
     - RW
     - 0x0
     - bit 0 enable. While it is 0, the sequencers stop before their next
       tile, and refresh continues. Tiles that a sequencer has started by
       cycle W still run, so up to two more ACTab can appear on each
       subchannel after cycle W+1. Written 1 last after a ck_core reset
       (see `Boot order`_). Bits 1 and 2 are HOLD0 and HOLD1 in release 2.2
       (see `Hold bits`_).
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x0
     - error bits, see below
   * - 0x03
     - JOBS_DONE
     - RO
     - 0
     - jobs whose last output word has been handed to the egress
   * - 0x04
     - ACT_COUNT0
     - RO
     - 0
     - ACTab issued on subchannel 0
   * - 0x05
     - ACT_COUNT1
     - RO
     - 0
     - ACTab issued on subchannel 1
   * - 0x06
     - REF_COUNT0
     - RO
     - 0
     - REFab issued on subchannel 0
   * - 0x07
     - REF_COUNT1
     - RO
     - 0
     - REFab issued on subchannel 1
   * - 0x10 to 0x1B
     - timing registers
     - RW
     - see `Timing registers`_
     - 

The counters are 32 bits wide and wrap. A read takes the value of the cycle
W in which a write would be applied. JOBS_DONE counts a job from one ck_core
cycle before the ck_host cycle in which its last word appears with
``host_out_valid``, so a read in cycle W counts exactly the jobs whose last
word appears by cycle W+1. ACT_COUNTn and REF_COUNTn count a command from the
cycle after it appears at the DFI port, so a read in cycle W counts exactly
the commands that appeared before cycle W. Unused bits read 0. An unmapped
address reads 0, and writes to it or to a read-only register are ignored. The
response to a write still carries the value written. Only a ck_core reset
returns the registers to their reset values. An abort changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - STATUS bit
     - Name
     - Set when
   * - 0
     - HDR_ERR
     - a header word has an undefined type
   * - 1
     - UOP_ERR
     - a micro-op has an undefined op code
   * - 2
     - RB_ERR
     - a return buffer overflows
   * - 3
     - REF_ERR
     - refreshes owed would pass 4 on either subchannel
   * - 4
     - JOB_ERR
     - a job descriptor breaks a rule

The bits are sticky. Writing 1 to a bit clears it, and an event in the same
cycle as the clearing write leaves the bit set.


Resets
======

Each reset pin is asynchronous and passes a two-flop synchronizer in its own
domain. A reset takes effect at the second rising edge of its clock after the
pin falls and ends at the second rising edge after the pin rises. Cycle 0 of
a domain is its first cycle out of reset.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Reset
     - Minimum length
     - Covers
   * - ``rst_core_n``
     - 64 ck_core cycles (71.1 ns)
     - synchronizer, write data of a MAC, read returns up to T_RDEN 15 plus
       the PHY's largest read latency, notice to ck_host
   * - ``rst_host_n``
     - 8 ck_host cycles (17.8 ns)
     - synchronizer, notice to ck_core
   * - ``rst_ring_n``
     - 8 ck_ring cycles (80 ns)
     - synchronizer, handshake flops
   * - all together
     - each its own minimum, so 80 ns for one common reset
     - 

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - Cleared
     - Ports during the reset
     - After the reset
   * - ``rst_host_n``
     - Capture register, credit counter, both ingress FIFO pointers, the
       decoder's framing, egress output register. The core aborts (see
       `Abort`_).
     - ``host_ready`` low from the third ck_host edge after the pin falls.
       ``host_in_credit`` and ``host_out_valid`` 0. ``host_in_valid``
       ignored. DFI commands only as the abort allows. Ring unaffected.
     - ``host_ready`` rises once the reset has ended and the abort is done,
       then the full grant of credits. Jobs are numbered from 0.
   * - ``rst_core_n``
     - Every ck_core register, the timing registers and counters included.
       Job queue, sequencers, collector, both banks. The ingress FIFO, through
       the host side's notice.
     - No new DFI command (``dfiN_cs_n`` 4'hF, address all ones,
       ``dfiN_init_start`` 0). Write data of a MACab and read enables of an
       RDRES already issued still leave at their cycles, within 17 cycles,
       unless ``dfiN_reset_n`` is 0. ``dfiN_phyupd_ack`` stays high until
       ``dfiN_phyupd_req`` falls if it was high, else 0. ``dfiN_reset_n`` as
       in `Initialization and dfi_reset_n`_. Read data dropped. ``host_ready`` low within 4
       ck_host cycles of the pin falling, ``host_out_valid`` 0 within 3,
       ``host_in_valid`` ignored. A ring access waits.
     - The post-reset sequence below. No tile starts before CTRL.enable is
       written 1 (see `Boot order`_). ``host_ready`` rises once rst_host_n is
       also released and the FIFO is clear, then the full grant of credits. A
       waiting ring access completes.
   * - ``rst_ring_n``
     - Ring node and its half of the register handshake. The core half returns
       to idle when it sees the request low.
     - ``ring_out_valid`` 0, ``ring_in_valid`` ignored. Host and DFI ports
       unaffected.
     - The node takes input again after a cycle with ``ring_in_valid`` low.
       An access in flight is lost without a response. A write was applied
       whole or not at all.

When several resets overlap, each domain behaves as for its own reset, and the
block comes out as after a ck_core reset once the last one ends. The one
exception is a ck_host reset that ends at the same ck_core edge as the ck_core
reset or at a later one. Its abort then runs on after the core reset and ends
with the post-reset PREab, so ``host_ready`` rises only after that PREab. A
ck_core reset that ends after the ck_host reset ends the abort that the
ck_host reset started, whether or not it had finished.

Abort
-----

When the core sees a ck_host reset, no further ACTab, MACab or RDRES is
issued, and none appears later than 2 ck_core cycles after the ck_host reset
takes effect. A subchannel with an open row issues PREab as soon as tRAS, tRTP
and tWR allow, and a refresh owed still issues as usual. Read data of earlier
RDRES commands is taken and dropped, and no output word of an aborted job
appears. The abort is done when both subchannels have every bank precharged,
no read return outstanding and no write data pending. Timers, refreshes owed
and the activation window carry on. Partial values that the abort leaves in
the DRAM's accumulators are cleared by the next ACTab
(`DRAM-side semantics`_).

After a ck_core reset
---------------------

Each subchannel runs this sequence, counted from cycle 0 of ck_core:

1. ``dfiN_init_start`` rises, and the wait of TRFC_MAX (511) cycles starts.
2. At the end of the wait, ``dfiN_reset_n`` rises.
3. Once the wait has ended, ``dfiN_init_complete`` has been seen and no PHY
   update is acknowledged, PREab issues.
4. tRP later, REFab issues four times, tRFC apart, for the refreshes owed at
   reset (about 1,100 cycles at the default tRFC).
5. tRFC after the last, ACTab may issue, once the window allows it and
   CTRL.enable is 1.

Boot order
----------

CTRL.enable is 0 after a ck_core reset, so no sequencer starts a tile until the
ring master writes it to 1. The ring master writes the timing registers first
and CTRL.enable last, so that every command of the first job uses the
programmed values, T_RDEN included.

The host port does not depend on CTRL.enable. While it is 0, words are taken,
queued and credited, and job descriptors are accepted and numbered, as at any
other time. Each job waits before its first tile, and no command issues but
the PREab and REFab of the post-reset sequence and of refresh. Writes for a
later job wait for the halves that the waiting jobs hold, as in `Job numbering
and loading`_, so the host sees credits held back once both halves are taken.
Once CTRL.enable is 1 the waiting jobs run in order, with the same results as
jobs loaded after the write.

Release 1.0 reset CTRL.enable to 1, so a job that arrived before the ring
master had written the timing registers ran at their reset values.

Host side of a reset
--------------------

Once ``host_ready`` falls it stays low for at least 6 ck_host cycles. The host
stops sending in the cycle after it samples ``host_ready`` low, drops its
credits, and discards output words from the host cycle in which it samples
``host_ready`` low, because a word of a job that a ck_core reset cut short
can still show for a cycle. The credit counter is loaded with 64 whenever
``host_ready`` falls, and the full grant follows its rise.

The first access after each reset
---------------------------------

A word sent in the first ck_host cycle after a reset is discarded, because
``host_ready`` is still low and the host holds no credit. No DFI command
appears before the post-reset sequence allows it. A ring packet whose first
byte arrives before the node is out of reset is dropped whole and not
forwarded, since the node then waits for a cycle with ``ring_in_valid`` low.
A register access that reaches the core in its first cycle out of reset is
served normally.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Resource
     - Requests
     - Outcome
   * - input-vector memory port
     - MAC reads of subchannels 0 and 1
     - Static slots (even and odd cycles). They never meet.
   * - input-vector memory port
     - decoder write, MAC read
     - The read goes first, and the write takes a cycle in which the slot's
       subchannel does not read. They never address the same half (see
       `Job numbering and loading`_), so the order has no effect on data.
   * - micro-op memory port
     - decoder write, sequencer read
     - The read goes first. They never address the same half.
   * - a half of either memory
     - write for a later job, reads of an earlier job
     - The write waits for the earlier job's last read on both subchannels,
       whether that job owns the half or wrapped into it.
   * - ingress FIFO entry
     - host write, core read
     - A word is read no earlier than one ck_core cycle after its write edge.
   * - collector input
     - complete entries of the two return buffers
     - Oldest complete entry first, one a cycle. Between entries of equal age
       the order is free, because they belong to different outputs.
   * - a partial-sum entry
     - returns of successive tiles
     - One subchannel, tile order, one update in flight. The result is as in
       `Accumulation`_.
   * - partial-sum bank
     - updates of job n+2, drain of job n
     - Job n+2's first tile waits until job n has drained. The other bank
       accumulates during a drain.
   * - egress
     - complete jobs
     - Strictly in job order. A job that completes early waits.
   * - a subchannel's commands
     - refresh due, tile in progress
     - The tile runs to its PREab, then REFab goes before the next ACTab. Every
       refresh is made up, within the limit on refreshes owed.
   * - a subchannel's commands
     - PHY update, traffic
     - No new ACTab, the tile finishes, owed refreshes issue, then the
       acknowledge. No command while it is high.
   * - a subchannel's queue
     - MARK and DRAM commands
     - Queue order. The MARK retires when it reaches the head.
   * - the two subchannels
     - their commands
     - Independent, apart from the vector and pacing slots.
   * - timing registers
     - ring write, issue decision
     - Used from the next decision. Running timers keep their load. T_RDEN
       only while no read is outstanding.
   * - CTRL.enable
     - ring write of 1, jobs waiting or stopped
     - Waiting jobs start, and stopped jobs go on, from the next decision of
       each sequencer. The first ACTab after the write, of a waiting job or of
       a job that a write of 0 stopped, appears in cycle W+7 when no other
       rule holds it. A job loaded before the write gives the same results as
       one loaded after it.
   * - STATUS
     - ring clear, error event
     - The event wins and the bit stays set.
   * - T_RDEN
     - ck_core reset, read enables under way
     - The enables leave at the T_RDEN under which their RDRES issued, as
       in `Read enable and read data`_.
   * - a register
     - ring access, ck_core reset
     - The access completes after the reset, on reset values. A write that the
       reset cut after it was applied may be applied again, with the same
       result.
   * - ring output
     - response, forwarded packets
     - The response goes at a packet boundary, and forwarded bytes wait in the
       holding buffer.

Credits and ``host_ready`` across each reset:

.. list-table::
   :header-rows: 1
   :widths: 18 28 18 18 18

   * - Reset
     - ``host_ready``
     - Host's credits
     - Ingress FIFO
     - Grant after
   * - ``rst_host_n``
     - low from the third ck_host edge
     - dropped
     - cleared
     - full, after the abort
   * - ``rst_core_n``
     - low within 4 ck_host cycles
     - dropped
     - cleared
     - full
   * - ``rst_ring_n``
     - unchanged
     - unchanged
     - unchanged
     - none
   * - all
     - low
     - dropped
     - cleared
     - full


DDR5-8000 grade
===============

The DDR5-8000 grade (level ``avocet_pims_8000``) has the function of release
1.1 at a ck_core period of 1,000 ps (DDR5-8000 CK/4) and a ck_host period of
2,000 ps, still 2:1 and edge aligned. ck_ring and ck_scan stay at 100 MHz.
Everything in this document holds for the grade, with cycle counts in cycles
of 1,000 ps, except the reset values of the timing registers, the MACab and
RDRES issue rules, and the outcomes that follow from them below. The reset
pins are bounded by 1,000 ps.

Reset values
------------

The timing registers reset to the grade's own values, the DRAM's figures in
ns divided by 1,000 ps and rounded up, so the grade meets every rule from
reset without a ring write. The widths, addresses and rules are those of
section `Timing registers`_. The post-reset wait of TRFC_MAX (511 cycles)
before the first PREab is unchanged and covers tRFC at both grades.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14

   * - Register
     - ns
     - DDR5-7200 (1,111 ps)
     - DDR5-8000 (1,000 ps)
     - Bits
   * - T_RCD
     - 16.7
     - 15
     - 17
     - 6
   * - T_RAS
     - 32.2
     - 29
     - 33
     - 7
   * - T_RP
     - 16.7
     - 15
     - 17
     - 6
   * - T_CCD
     - 4.4
     - 4
     - 5
     - 4
   * - T_RTP
     - 7.8
     - 7
     - 8
     - 5
   * - T_WR
     - 33.3
     - 30
     - 34
     - 6
   * - T_WTR
     - 26.7
     - 24
     - 27
     - 6
   * - T_RFC
     - 295.5
     - 266
     - 296
     - 9
   * - T_REFI
     - 3,900
     - 3,510
     - 3,900
     - 13
   * - T_AAW
     - 568.9
     - 512
     - 569
     - 10
   * - N_AAW
     - 
     - 4
     - 4
     - 4
   * - T_RDEN
     - 13.3
     - 12
     - 14
     - 4

After a ck_core reset the post-reset PREab is followed by the first REFab
after T_RP (17 ns) and the four REFab come T_RFC (296 ns) apart, against
tRP 16.7 ns and tRFC 295.5 ns. A ring write of the registers can't arrive in
that time, because ring packets are at least 64 ck_ring cycles (640 ns)
apart. Release 1.1's values run at 1,000 ps would give 15 ns and 266 ns.
T_REFI of 3,900 cycles is 4.33 us at 1,111 ps, so the grade must not be
clocked at the 900 MHz period without a write of T_REFI.

Vector-memory port and result-read spacing
------------------------------------------

The grade has no vector or pacing slots, and the section `Vector and pacing
slots`_ does not apply to it. The MACab and RDRES rows of section `Issue
rules`_ read as follows, and the other rows are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - Command
     - Issues when
     - Starts
   * - MACab
     - At the head of the queue. Row open. tRCD since ACTab. tCCD since the
       last MACab or RDRES. On subchannel 1, no MACab of subchannel 0 in the
       same cycle. No PHY update acknowledged.
     - tCCD, tWTR, tWR, write data
   * - RDRES
     - At the head of the queue. Row open. tRCD since ACTab. tWTR since the
       last MACab. tCCD since the last MACab or RDRES. 32/LANES cycles since
       the last RDRES of this subchannel. Fewer than 8 result reads of this
       subchannel outstanding. No PHY update acknowledged.
     - tCCD, tRTP, one outstanding read, and at LANES 4 the RDRES spacing

Subchannel 0 issues a MACab whenever its own rules allow. Subchannel 1 issues
none in a cycle in which subchannel 0 issues one, and issues it in the next
cycle that its rules allow. Because the MACab of subchannel 0 are at least 4
cycles apart, a MACab of subchannel 1 waits one cycle at most. At LANES 8 the
RDRES spacing of 4 cycles is already given by tCCD, because T_CCD acts as at
least 4, and the RDRES of one subchannel do not depend on those of the other.

At the DFI ports MACab commands of the two subchannels never appear in the
same cycle, and those of one subchannel appear at least max(T_CCD, 4) cycles
apart. RDRES commands of one subchannel appear at least max(T_CCD, 32/LANES)
cycles apart, with no fixed phase, and those of the two subchannels may
appear in any cycles, the same cycle included. Write data and read enables
keep their offsets from their commands.

The longest tile (S 255, B 63) takes 1,649 cycles on subchannel 0 and up to
1,904 cycles on subchannel 1, where each MACab can wait one cycle. In the
grade the acknowledge of a PHY update (section `PHY update`_) can therefore
take about 1,670 cycles on subchannel 0 and 1,920 on subchannel 1, plus tRFC
for each further refresh owed, and the PHY's limit on the update response
time must allow for that.

The rows of section `Where requests meet`_ for the input-vector memory port
and for the two subchannels read as follows in the grade.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Resource
     - Requests
     - Outcome
   * - input-vector memory port
     - MAC reads of subchannels 0 and 1
     - Subchannel 0 first. A MACab of subchannel 1 that meets one of
       subchannel 0 in a cycle waits one cycle.
   * - input-vector memory port
     - decoder write, MAC read
     - The read goes first, and the write takes a cycle without a read. They
       never address the same half, so the order has no effect on data.
   * - the two subchannels
     - their commands
     - Independent, apart from the input-vector memory port.

Output timing
-------------

The collector's FP32 adder has four stages in the grade, one more than in
release 1.1, with the same results. A job's output words can leave one
ck_host cycle later than they would in release 1.1 when the job waited only
for its last update, and JOBS_DONE counts the job with its last word. This
document gives no latency from a burst to an output word, so no rule changes.


Hold bits
=========

Release 2.2 (level ``avocet_pims_8000_eco1``) is the DDR5-8000 grade with two
more bits in CTRL, one for each subchannel. Everything else in this document
holds for it as for the grade.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - CTRL bit
     - Name
     - Reset
     - Function
   * - 0
     - enable
     - 0
     - as in `Register map`_
   * - 1
     - HOLD0
     - 0
     - holds subchannel 0
   * - 2
     - HOLD1
     - 0
     - holds subchannel 1

Bits 3 to 31 read 0 and are ignored in a write. A write of CTRL loads all
three bits in one ck_core cycle, whole or not at all, so a ring master that
changes one bit writes the other two with the values that it wants to keep.

While HOLDn is 1, the scheduler of subchannel n issues no new ACTab, as while
``dfiN_phyupd_req`` is high, but nothing is acknowledged. The tile in progress
continues up to and including its PREab, refreshes issue when they fall due,
and the next tile's ACTab waits at the head of the queue. The other subchannel
runs on. A job with output groups on both subchannels completes only after the
held subchannel has run its groups, so later jobs can wait for its halves and
bank, and the host then sees credits held back (see `Job numbering and
loading`_). Once the bit is cleared, the waiting ACTab issues under the rules
of section `Issue rules`_, and the job's outputs are those of a run without
the hold.

Latency
-------

W is the ck_core cycle in which a write of CTRL is applied, which follows
from the ring's timing (see `Register access`_). The issue decision of cycle
W uses the old bits and that of cycle W+1 the new ones, and a command appears
at the DFI port in the cycle after its decision. Therefore:

- After a write that sets HOLDn, an ACTab of subchannel n can appear at the
  DFI port up to cycle W+1, and in no later cycle while the bit stays 1.
- After a write that clears HOLDn, the waiting ACTab of subchannel n appears
  in cycle W+2 at the earliest. It appears in exactly that cycle when the issue
  rules allow it in the decision of cycle W+1.

A write that clears both bits while both subchannels' ACTab wait with no
other rule in their way releases both in cycle W+2.

Where the hold bits meet other requests
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Resource
     - Requests
     - Outcome
   * - a subchannel's commands
     - HOLDn, PHY update
     - Independent. ``dfiN_phyupd_ack`` rises and falls under the rules of
       section `PHY update`_ whatever the bit is, so an update requested during
       a hold is acknowledged once the subchannel is quiet, and a bit set or
       cleared while the acknowledge is high leaves it as it is. An ACTab
       waits for both the update and the bit.
   * - a subchannel's commands
     - HOLDn, refresh due
     - REFab issue as without the hold, at T_REFI while the banks stay
       closed.
   * - CTRL
     - ring write, CTRL.enable
     - The hold bits and CTRL.enable act independently. A sequencer stopped
       by CTRL.enable = 0 starts no tile, and a held subchannel issues no
       ACTab.
   * - HOLD0, HOLD1
     - ck_core reset
     - Both cleared with the other registers.
   * - HOLD0, HOLD1
     - ck_host reset, abort
     - Both left as they are, as every register is. A subchannel held before
       the abort stays held after it, and the first tile of a later job on it
       waits.
