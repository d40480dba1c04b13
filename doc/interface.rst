Sumas-SMC interface
===================

Sumas-SMC connects eight DSP cores to one LPDDR5X-7500 x32 channel. Each core
pushes stream descriptors and write data on its own clock and receives read data
as an AXI4-Stream. The controller turns every request into one 64-byte burst
(BL16 on two x16 dies in lockstep, two DFI beats of 256 bits) on a DFI 5.1
interface running 1:1 with CK at 937.5 MHz. This page gives everything that can
be seen at the ports and registers of ``smc_top`` and of its partition
``smc_port``, in enough detail to verify the design from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Reset (active low)
   * - ``mc_clk``
     - 1.0667 ns (937.5 MHz)
     - CK rate, from the PHY's PLL
     - ``mc_rst_n``
   * - ``cfg_clk``
     - 2.1333 ns
     - ``mc_clk`` divided by 2, rising edges on every other ``mc_clk`` rising edge
     - ``cfg_rst_n``
   * - ``core0_clk`` to ``core7_clk``
     - 1.000 ns or slower
     - asynchronous to ``mc_clk`` and to each other
     - ``core0_rst_n`` to ``core7_rst_n``
   * - ``scan_clk``
     - 5.0 ns
     - shift mode only
     - none

Every reset is asserted asynchronously and released through a synchronizer in
its own domain at each level. The reset behaviour and the minimum lengths are
given in `Resets`_.

Top-level ports
---------------

``N`` is the core number, 0 to 7. Every port group sits on one edge of the
block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``coreN_desc_valid``
     - in
     - 1
     - ``coreN_clk``
     - descriptor push valid
   * - ``coreN_desc_ready``
     - out
     - 1
     - ``coreN_clk``
     - descriptor push ready
   * - ``coreN_desc_data``
     - in
     - 96
     - ``coreN_clk``
     - descriptor, see `Descriptors`_
   * - ``coreN_wr_tvalid``, ``coreN_wr_tready``
     - in, out
     - 1
     - ``coreN_clk``
     - write stream handshake
   * - ``coreN_wr_tdata``
     - in
     - 128
     - ``coreN_clk``
     - write data beat, byte 0 in bits [7:0]
   * - ``coreN_wr_tdest``
     - in
     - 4
     - ``coreN_clk``
     - stream of the burst
   * - ``coreN_wr_tlast``
     - in
     - 1
     - ``coreN_clk``
     - final beat of a descriptor's data (not used by the controller)
   * - ``coreN_rd_tvalid``, ``coreN_rd_tready``
     - out, in
     - 1
     - ``coreN_clk``
     - read stream handshake
   * - ``coreN_rd_tdata``
     - out
     - 128
     - ``coreN_clk``
     - read data beat
   * - ``coreN_rd_tdest``
     - out
     - 4
     - ``coreN_clk``
     - stream of the beat
   * - ``coreN_rd_tlast``
     - out
     - 1
     - ``coreN_clk``
     - final beat of a descriptor
   * - ``axil_*``
     - 
     - 
     - ``cfg_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, see `Registers`_
   * - ``dfi_*``
     - 
     - 
     - ``mc_clk``
     - DFI 5.1 to the PHY, see `DFI interface`_
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - scan shift controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - ``scan_clk``
     - scan chains

The AXI4-Lite ports are ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``,
``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``,
``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``,
``axil_arready``, ``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``,
``axil_rdata[31:0]`` and ``axil_rresp[1:0]``.

In functional mode ``scan_mode`` and ``scan_en`` must be 0. In shift mode both
are 1 and every flop is clocked by ``scan_clk``. Chains 0 to 3 hold the top's own
flops, and chain ``4 + 4n + k`` is chain ``k`` of port ``n``.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - base
     - byte address of the first burst; bits [5:0] are ignored
   * - [63:32]
     - stride
     - signed byte distance between bursts; bits [37:32] are ignored
   * - [87:64]
     - count
     - number of 64-byte bursts
   * - [88]
     - write
     - 1 for a write stream, 0 for a read stream
   * - [92:89]
     - stream
     - stream number
   * - [95:93]
     - reserved
     - ignored

Burst ``i`` of a descriptor (``i`` from 0 to ``count - 1``) has the byte address
``base + i * stride``, taken modulo 2\ :sup:`32`. Each port has ``STREAMS``
streams (12 in this build). A stream is active from the acceptance of its
descriptor until every burst of it has entered the request queue.

A descriptor is accepted when ``desc_valid`` and ``desc_ready`` are both high at a
rising edge of the core clock. As in AXI4-Stream, once ``desc_valid`` is high it
must stay high, with ``desc_data`` unchanged, until the descriptor is accepted.
``desc_ready`` rises one core cycle after ``desc_valid`` when the named stream is
not active, so a port takes at most one descriptor every two core cycles. It is
low while the stream that ``desc_data`` names is still active, so a descriptor for
an active stream waits, and every descriptor behind it on that port waits too. A
descriptor with a count of 0, or whose stream number is ``STREAMS`` or more, is
accepted and has no effect.

Read streams
~~~~~~~~~~~~

The port generates one read request for each burst. Read streams take turns in
rising order of stream number, wrapping round. A turn is up to eight consecutive
bursts of one stream and ends early when the next burst lies in another 4 KB row
(another value of byte address [31:12]), so one activate serves several bursts. A
read request enters the request queue only after a burst of space has been
reserved in the port's read FIFO (32 bursts, and one more in its output stage).

Read data leaves on ``rd_*`` in the order in which the port's read requests
entered its request queue, four 128-bit beats per burst, byte 0 of the burst in
bits [7:0] of the first beat. ``rd_tdest`` carries the stream number, and
``rd_tlast`` is high on the last beat of the last burst of a descriptor. Data of
one stream therefore returns in its own order. ``rd_tready`` may stay low for any
time; it stalls the port's reads but never its writes.

Write streams
~~~~~~~~~~~~~

Write data arrives on ``wr_*`` as whole bursts of four beats with one
``wr_tdest``. The stream that ``wr_tdest`` names must be an active write stream,
and its next burst address is used for the burst. The stream is looked up one core
cycle after the last beat of the burst, so a descriptor accepted up to the cycle
of that beat counts. A burst for any other stream (not active, a read stream, or a
number of ``STREAMS`` or more) is dropped at the write FIFO input and sets the
port's bit in ``STATUS.WR_DROP``. A burst beyond the count of its stream is
dropped in the same way. ``wr_tdest`` of beats 1 to 3 is ignored. Write requests
enter the request queue in the order in which their bursts complete in the write
FIFO (16 bursts), and only once the whole burst is there. A pending write request
always enters the queue ahead of a pending read request of the same port.

Ordering and shared resources
-----------------------------

Requests of one port issue to DRAM in the order of its request queue. The
outcome wherever requests meet is given below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read pushed after the last beat of a write burst to the same address was
       accepted, same port (any streams)
     - the read returns that write's data
   * - Write burst whose last beat is accepted while a read descriptor covering the
       same address is active, same port
     - order is free: the read returns the old or the new data
   * - Two write bursts to one address, same port
     - the one completed later in the write FIFO is the final content
   * - Reads or writes to one address from different ports
     - order is free; each burst is written whole, never mixed with another
   * - Descriptor for an active stream
     - waits (``desc_ready`` low) until the stream is no longer active
   * - Write data for an inactive or read stream
     - dropped, ``STATUS.WR_DROP`` bit of the port set
   * - Page hits against a pending refresh
     - hits go first until the refresh has been postponed ``REF_POSTPONE``
       intervals; the refresh then blocks every column command and activate
       until it has issued, page hits to a held row included, and its
       precharge of all banks ends the hold
   * - Page hit against a row change in the same bank
     - the open row changes only when no eligible page hit to that bank remains,
       or when the requester's age exceeds the age limit in use (see
       ``AGE_LIMIT``). A row that was opened for an expired request is held
       for its port: for as many cycles as the age limit in use after that
       request's column command, the row changes only when no page hit of
       that port to it is eligible.
   * - Expired requests that contend on one bank
     - an expired request is served before requests that expired after it,
       or have not expired, when they contend with it by a row change on its
       bank or by a column command of the other direction on any bank, except
       that the row it opens is held for its port as above. Requests that expire in the same cycle count in
       port order, the lowest first. Expired page hits of one direction take
       turns as below.
   * - Heads of several ports ready in one cycle
     - expired age first, then page hits, then row commands; among equals a
       port with more than one credit left, then a port with credit left,
       then round robin. While some port has more than one credit left, the
       ports with one credit left go in port order, the lowest first.

Registers
---------

The register block is an AXI4-Lite slave on ``cfg_clk``. Writes honour
``axil_wstrb`` byte by byte. An access to an address not listed returns
``SLVERR`` (2'b10), and a write there has no effect; every listed address returns
``OKAY``. Write address and write data may arrive in either order. Timing
registers must be written while ``CTRL.ENABLE`` is 0, and RL and WL must be 4 or
more. A change applies to the commands picked after it, and a command already
picked keeps its timings, RL and WL included, also when ``cfg_rst_n`` returns
the registers to their reset values. When RL or WL changes, the next RD16 or
WR16 picked after the change is sent 36 ``mc_clk`` cycles after the change at
the earliest, so that the data of later commands cannot meet the data of earlier
ones on the bus. The change takes place at the edge at which ``axil_bvalid`` of
the TIMING4 write rises, or at the first ``cfg_clk`` edge of ``cfg_rst_n``. The
reset values are safe timings for LPDDR5X-7500 at tCK = 1.0667 ns, counted in
``mc_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Reset
     - Access
   * - 0x000
     - CTRL
     - [0]
     - ENABLE: port requests may be scheduled
     - 0
     - RW
   * - 0x004
     - STATUS
     - [7:0]
     - WR_DROP: a write burst of port N was dropped (bit N). A drop may go
       unreported when a reset of its port comes before the report reaches
       STATUS, and is not reported while ``cfg_rst_n`` is low.
     - 0
     - W1C
   * - 
     - 
     - [8]
     - INIT_DONE: DRAM initialization after ``mc_rst_n`` has finished
     - 0
     - RO
   * - 0x008
     - AGE_LIMIT
     - [11:0]
     - cycles after which a waiting head goes first, except against a row held
       for another port (see `Ordering and shared resources`_). A head's age
       counts from the cycle after it enters its head slot, for a write also
       before its move has begun. The scheduler uses the larger of this value
       and WL + BL + T_WTR_L - 3 (22 with the reset timings). A read returns
       the value written.
     - 256
     - RW
   * - 0x00C
     - WEIGHTS
     - [4N+3:4N]
     - credits of port N per round; 0 counts as 1. Each column command of
       the port spends one. A round ends, and every port gets its credits
       again, in the cycle after no port that has a page hit waiting in its
       head slot, or a request at the head of its queue while the slot is
       empty, has credit left. A head that waits for a row change does not
       hold the round open.
     - 1 each
     - RW
   * - 0x010
     - TIMING0
     - [5:0]
     - T_RCD
     - 17
     - RW
   * - 
     - 
     - [13:8]
     - T_RPPB
     - 17
     - RW
   * - 
     - 
     - [21:16]
     - T_RPAB
     - 20
     - RW
   * - 
     - 
     - [29:24]
     - T_RAS
     - 40
     - RW
   * - 0x014
     - TIMING1
     - [3:0]
     - T_RRD
     - 5
     - RW
   * - 
     - 
     - [12:8]
     - T_FAW
     - 19
     - RW
   * - 
     - 
     - [21:16]
     - T_WR
     - 32
     - RW
   * - 
     - 
     - [28:24]
     - T_RTP
     - 8
     - RW
   * - 0x018
     - TIMING2
     - [4:0]
     - T_WTR_L
     - 12
     - RW
   * - 
     - 
     - [12:8]
     - T_WTR_S
     - 6
     - RW
   * - 
     - 
     - [19:16]
     - T_CCD_L
     - 4
     - RW
   * - 
     - 
     - [23:20]
     - T_CCD_S
     - 2
     - RW
   * - 
     - 
     - [28:24]
     - T_RTW
     - 13
     - RW
   * - 0x01C
     - TIMING3
     - [8:0]
     - T_RFCAB
     - 263
     - RW
   * - 
     - 
     - [27:16]
     - T_REFI
     - 3661
     - RW
   * - 0x020
     - TIMING4
     - [4:0]
     - RL: RD command to ``dfi_rddata_en``
     - 20
     - RW
   * - 
     - 
     - [12:8]
     - WL: WR command to ``dfi_wrdata_en``
     - 11
     - RW
   * - 
     - 
     - [19:16]
     - REF_POSTPONE: refresh intervals that may be owed
     - 8
     - RW

Bits not listed read as 0. The timings mean the following, where ``BL`` is the
two cycles that a burst occupies on the data bus.

.. list-table::
   :header-rows: 1

   * - Name
     - Rule between DFI commands, in ``mc_clk`` cycles
   * - T_RCD
     - ACT-2 to RD16 or WR16, same bank
   * - T_RPPB
     - PRE to ACT-1 of that bank or to REF
   * - T_RPAB
     - precharge-all to ACT-1 or REF
   * - T_RAS
     - ACT-2 to PRE, same bank
   * - T_RRD
     - ACT-2 to ACT-2, different banks
   * - T_FAW
     - at most four ACT-2 in any window of T_FAW cycles
   * - T_WR
     - WR16 to PRE of that bank: WL + BL + 1 + T_WR
   * - T_RTP
     - RD16 to PRE of that bank
   * - T_WTR_L, T_WTR_S
     - WR16 to RD16: WL + BL + 1 + T_WTR_L in the same bank group, T_WTR_S otherwise
   * - T_CCD_L, T_CCD_S
     - column command to column command in the same bank group (T_CCD_L) and in
       any bank (T_CCD_S). Column commands are never less than 2 cycles apart,
       whatever these hold.
   * - T_RTW
     - RD16 to WR16
   * - T_RFCAB
     - REF to the next ACT-1 or REF
   * - T_REFI, REF_POSTPONE
     - one REF is owed every T_REFI cycles. At most REF_POSTPONE may be owed,
       and at most 8 may be issued ahead. REF_POSTPONE 0 acts as 1, and
       JESD209-5 allows at most 8. A new T_REFI takes effect when the interval in
       progress ends.
   * - RL, WL
     - command to the first cycle of ``dfi_rddata_en`` or ``dfi_wrdata_en``

``CTRL.ENABLE`` gates the scheduling of port requests only. Refresh, its
precharges and the moves of write data into staging go on while it is 0.

DFI interface
-------------

The DFI runs at a frequency ratio of 1:1 on phase 0. Every output is driven from
a flop, and every input is captured in a flop.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``dfi_cs``
     - out
     - 1
     - command valid (chip select high for one CK)
   * - ``dfi_address``
     - out
     - 14
     - CA[6:0] of the rising CK edge in [6:0], of the falling edge in [13:7]
   * - ``dfi_wrdata_en``
     - out
     - 1
     - write data valid on the DRAM side, two cycles per burst
   * - ``dfi_wrdata``
     - out
     - 256
     - write data, in the same cycles as ``dfi_wrdata_en``
   * - ``dfi_wrdata_mask``
     - out
     - 32
     - byte masks, always 0 because every burst writes all 64 bytes
   * - ``dfi_rddata_en``
     - out
     - 1
     - read data expected, two cycles per burst
   * - ``dfi_rddata``
     - in
     - 256
     - read data
   * - ``dfi_rddata_valid``
     - in
     - 1
     - read data valid, in the order of the RD16 commands
   * - ``dfi_init_start``
     - out
     - 1
     - request to the PHY to initialize
   * - ``dfi_init_complete``
     - in
     - 1
     - PHY and DRAM are initialized

The first 256-bit beat of a burst holds bytes 0 to 31 of the burst and the
second beat bytes 32 to 63. The PHY returns read data at least one cycle after
``dfi_rddata_en`` and never faster than one beat per cycle; ``dfi_rddata_valid``
has no back-pressure.

Address mapping
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - DRAM field
     - Byte address bits
   * - row R[15:0]
     - [31:16] (R16 and R17 are 0)
   * - bank index ``b``
     - [15:12] XOR [19:16]
   * - bank group BG[1:0]
     - ``b[1:0]``
   * - bank in group BA[1:0]
     - ``b[3:2]``
   * - column C[5:0]
     - [11:6]

Consecutive 4 KB rows fall in different bank groups, and arrays that lie a
multiple of 64 KB apart fall in different banks.

Commands
~~~~~~~~

The controller uses the following LPDDR5 commands of the JESD209-5 command truth
table (bank-group mode). CA0 is the leftmost entry, ``H`` is 1 and ``L`` is 0,
and a field ``V`` is driven 0. The bank field BA0 to BA3 carries BA0, BA1, BG0,
BG1. Column commands are sent without auto-precharge (AP = 0).

.. list-table::
   :header-rows: 1

   * - Command
     - Rising edge CA0..CA6
     - Falling edge CA0..CA6
   * - ACT-1
     - H H H R14 R15 R16 R17
     - BA0 BA1 BA2 BA3 R11 R12 R13
   * - ACT-2
     - H H L R7 R8 R9 R10
     - R0 R1 R2 R3 R4 R5 R6
   * - PRE (AB = 1 for all banks)
     - L L L H H H H
     - BA0 BA1 BA2 BA3 V V AB
   * - REF (all banks)
     - L L L H H H L
     - V V V V V V H
   * - WR16
     - L H H C0 C3 C4 C5
     - BA0 BA1 BA2 BA3 C1 C2 AP
   * - RD16
     - H L L C0 C3 C4 C5
     - BA0 BA1 BA2 BA3 C1 C2 AP
   * - CAS (fast sync)
     - L L H H L L H
     - L L L L L L L

A command occupies one cycle with ``dfi_cs`` high. An activate is ACT-1 followed
by ACT-2 in the next cycle, and its row timings count from ACT-2. With
``dfi_cs`` low, ``dfi_address`` is 0.

Start-up
~~~~~~~~

After ``mc_rst_n`` is released the controller raises ``dfi_init_start`` and holds
it until it sees ``dfi_init_complete`` high. It then waits T_RFCAB cycles, because
the DRAM may have begun a refresh before the reset, issues a precharge of all
banks, waits T_RPAB, issues one CAS with fast WCK sync, and then a refresh, which
is owed at start. ``STATUS.INIT_DONE`` rises when that refresh has issued. The PHY
keeps WCK running after the fast sync, so no further CAS is sent.

Latency and throughput
----------------------

A page hit without contention reaches DFI four ``mc_clk`` cycles after the
request became the head of its port's queue (cycle 0 is the first cycle in which
``mem_req_valid`` shows it at the partition boundary). The limit is seven cycles.
A write head becomes eligible one cycle after the grant of its move, so a write
page hit whose move starts as it becomes the head reaches DFI in five cycles.

With eight ports streaming unit-stride reads the DFI read bus
(``dfi_rddata_en``) is busy in at least 7 of every 8 ``mc_clk`` cycles.

Partition ``smc_port``
----------------------

The partition has the core-side names of one core without the core number on
its north edge, the memory side on its south edge and scan on its west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - 
     - core clock and reset
   * - ``desc_*``, ``wr_*``, ``rd_*``
     - 
     - 
     - ``core_clk``
     - as ``coreN_desc_*``, ``coreN_wr_*``, ``coreN_rd_*`` above
   * - ``mc_clk``, ``mc_rst_n``
     - in
     - 1
     - 
     - memory clock and reset
   * - ``mem_req_valid``
     - out
     - 1
     - ``mc_clk``
     - a request is at the head of the queue
   * - ``mem_req_ready``
     - in
     - 1
     - ``mc_clk``
     - the top's head slot for this port is empty
   * - ``mem_req_write``
     - out
     - 1
     - ``mc_clk``
     - the head is a write
   * - ``mem_req_addr``
     - out
     - 26
     - ``mc_clk``
     - burst address of the head (byte address [31:6])
   * - ``mem_wr_avail``
     - out
     - 1
     - ``mc_clk``
     - a whole write burst waits in the write FIFO and has not been granted
   * - ``mem_wr_grant``
     - in
     - 1
     - ``mc_clk``
     - move one write burst into staging
   * - ``mem_wr_valid``
     - out
     - 1
     - ``mc_clk``
     - a beat of a granted move
   * - ``mem_wr_data``
     - out
     - 128
     - ``mc_clk``
     - write beat
   * - ``mem_rd_valid``
     - in
     - 1
     - ``mc_clk``
     - a beat of returned read data
   * - ``mem_rd_data``
     - in
     - 128
     - ``mc_clk``
     - read beat
   * - ``mem_flush_req``
     - out
     - 1
     - ``mc_clk``
     - the port's core side is in reset
   * - ``mem_flush_ack``
     - in
     - 1
     - ``mc_clk``
     - the top holds nothing of this port any more
   * - ``mem_drop``
     - out
     - 1
     - ``mc_clk``
     - one cycle for each dropped write burst
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - scan shift controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``scan_clk``
     - chains 0 and 1 on ``core_clk`` flops, 2 and 3 on ``mc_clk`` flops

Every memory-side output is driven from a flop, and every memory-side input is
used by at most a few gates before a flop, on both sides of the boundary.

Request head
~~~~~~~~~~~~

The head moves into the top when ``mem_req_valid`` and ``mem_req_ready`` are both
high at a rising edge of ``mc_clk``. The partition never withdraws a valid head,
except in the cycle in which it raises ``mem_flush_req``. A read head is shown
only with its read FIFO space already reserved.

Write move
~~~~~~~~~~

The top raises ``mem_wr_grant`` for one cycle (cycle ``g``) when
``mem_wr_avail`` was high, and grants one port at most once in any four
consecutive cycles. The partition then drives the four beats of its oldest
ungranted burst with ``mem_wr_valid`` high in cycles ``g + 3`` to ``g + 6``,
without a gap. ``mem_wr_avail`` falls within two cycles of the grant when no
further burst waits. Bursts move in write FIFO order, which is also the order of
the port's write requests, so the top pairs the n-th write request with the
n-th moved burst.

Read return
~~~~~~~~~~~

The top delivers the four beats of each burst in order with ``mem_rd_valid``
high, and the bursts in the order in which the port's reads were issued. Beats
may have gaps. There is no back-pressure, because the partition reserved the
space before it showed the read.

Flush
~~~~~

When the core side of a port enters reset the memory side raises
``mem_flush_req`` and, in the same cycle, drops ``mem_req_valid`` and
``mem_wr_avail``. A move already granted is completed. The top then clears the
port's head slot and stops granting moves. It waits until no command of the port
is in flight, where a read counts until its last beat has been delivered on
``mem_rd_*`` and a write until its last beat has left staging for DFI. It then
empties the port's staging region and raises ``mem_flush_ack``. The memory side
discards returned data while ``mem_flush_req`` is high, empties its FIFOs when it
sees the acknowledge, and lets its core side out of reset. It lowers
``mem_flush_req`` once the core side is running again, and the top lowers
``mem_flush_ack`` in reply.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Behaviour
   * - ``coreN_rst_n``
     - Port N's core side is held in reset, with ``desc_ready``, ``wr_tready`` and
       ``rd_tvalid`` low. The port flushes as described in `Flush`_, dropping
       every descriptor, request and data beat of the port that has not reached
       DRAM or the core. The core side stays in reset until the flush has ended.
       Other ports are not affected.
   * - ``mc_rst_n``
     - The top and every partition's memory side reset. At every port
       ``desc_ready``, ``wr_tready`` and ``rd_tvalid`` fall as soon as
       ``mc_rst_n`` falls, without waiting for a core clock edge, and the core
       side enters reset at its next core clock edge. The path from
       ``mc_rst_n`` to these outputs is therefore asynchronous to the core
       clocks, and the SoC's timing must treat it so. A read beat that was
       offered is withdrawn without a handshake, and everything that the port
       holds is dropped. The three outputs rise again only on a core clock
       edge, once the core side has left reset. Each memory side shows no
       heads, moves no bursts and reserves no space until its core side
       acknowledges that it has reset its pointers. A stopped core clock keeps
       only its own port frozen. The command generator restarts as in
       `Start-up`_. The DFI outputs are idle from the first ``mc_clk`` edge
       after ``mc_rst_n`` falls. Registers keep their values, except ``STATUS.INIT_DONE``,
       which falls and rises again when the start-up sequence has ended.
       A write burst cut by the reset is dropped, and once the port is back it
       takes the next beat as beat 0 of a burst and the next descriptor as a new
       one, so a core must start its streams again, at a burst boundary, after
       ``mc_rst_n``.
   * - ``cfg_rst_n``
     - The registers return to their reset values, except ``STATUS.INIT_DONE``,
       which keeps showing whether start-up has ended. ``CTRL.ENABLE`` is
       therefore cleared.
       Refresh and its precharges go on, and requests that are already picked
       complete. No port request is scheduled until ``CTRL.ENABLE`` is set again.

Because ``mc_rst_n`` is asynchronous to the core clocks, a core clock edge that
comes while the three outputs fall may find them high or low, and a transfer
taken at that edge is dropped. ``coreN_rst_n`` reaches the memory side through a
synchronizer on assertion as well as on release, because the memory side keeps
running and only flushes the port. Resets may overlap in any order. Each port
leaves reset when the last reset that affects it has ended and its flush is
complete.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``mc_rst_n``
     - 8 ``mc_clk`` cycles
   * - ``coreN_rst_n``
     - 8 ``coreN_clk`` cycles and 8 ``mc_clk`` cycles
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles

No port accepts a transfer while the logic behind it is in reset. In the first
core clock cycle after a port's core side leaves reset ``desc_ready`` and
``wr_tready`` may already be high, and a transfer in that cycle is taken.
