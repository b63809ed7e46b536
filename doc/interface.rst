######################
Penzance-MFW interface
######################

.. sectnum::
   :suffix: .

===============
Top-level ports
===============

``mfw_top`` has 2,057 ports. Each belongs to one interface, and its prefix
names the interface. Every input is sampled, and every output launched, at the
rising edge of the clock given in the tables. Port p runs from 0 to 3 and
slice s from 0 to 7, each as its own scalar or vector port. The edge column
gives the side of the die on which the pins are placed. Input and output
delays are listed in the specification, section 15.2.

Fabric request and writeback
----------------------------

The request and writeback channels of fabric port p have the same ports.
``ch`` stands for ``req`` or ``wb``.

=========================  ====  =====  =====  ====  ==========================================
Port                       Dir   Width  Clock  Edge  Meaning
=========================  ====  =====  =====  ====  ==========================================
``fab{p}_{ch}_valid``      in    1      clk    west  a header is present, one cycle per header
``fab{p}_{ch}_hdr``        in    96     clk    west  the header, ignored while valid is low
``fab{p}_{ch}_credit``     out   1      clk    west  one pulse per ingress entry freed
=========================  ====  =====  =====  ====  ==========================================

A header may be sent only while the fabric holds a credit of that channel.
Every header on a writeback channel needs write access, and a header on a
request channel needs the access that opcode bit 4 selects (specification,
section 2).

Fabric response
---------------

Each fabric port receives the poisoned completions of the headers it sent.

=========================  ====  =====  =====  ====  ==========================================
Port                       Dir   Width  Clock  Edge  Meaning
=========================  ====  =====  =====  ====  ==========================================
``fab{p}_rsp_valid``       out   1      clk    west  a completion is present, one cycle each
``fab{p}_rsp_hdr``         out   64     clk    west  response header, undefined while valid is
                                                     low
``fab{p}_rsp_credit``      in    1      clk    west  one pulse per response buffer freed
=========================  ====  =====  =====  ====  ==========================================

The response header and its reason codes are given in the specification,
sections 5 and 7.

Home agent
----------

Slice s drives the ports of home agent s. The top adds only a port buffer, so
the launching register is the slice's edge-12 register.

=========================  ====  =====  =====  ====  ==========================================
Port                       Dir   Width  Clock  Edge  Meaning
=========================  ====  =====  =====  ====  ==========================================
``ha{s}_valid``            out   1      clk    east  a permitted header, one cycle per header
``ha{s}_wb``               out   1      clk    east  1 for the writeback class, valid with
                                                     ``ha{s}_valid``
``ha{s}_hdr``              out   96     clk    east  the header exactly as it arrived,
                                                     undefined while valid is low
``ha{s}_req_credit``       in    1      clk    east  one pulse per request buffer freed
``ha{s}_wb_credit``        in    1      clk    east  one pulse per writeback buffer freed
=========================  ====  =====  =====  ====  ==========================================

AXI4-Lite
---------

The register file is an AXI4-Lite slave with 32-bit data and a 16-bit byte
address, without the PROT signals. All its ports are on ``axi_clk`` at the
north edge.

=========================  ====  =====  ==========================================
Port                       Dir   Width  Meaning
=========================  ====  =====  ==========================================
``axi_awvalid``            in    1      write address valid
``axi_awready``            out   1      write address ready
``axi_awaddr``             in    16     write byte address
``axi_wvalid``             in    1      write data valid
``axi_wready``             out   1      write data ready
``axi_wdata``              in    32     write data
``axi_wstrb``              in    4      byte strobes
``axi_bvalid``             out   1      write response valid
``axi_bready``             in    1      write response ready
``axi_bresp``              out   2      write response
``axi_arvalid``            in    1      read address valid
``axi_arready``            out   1      read address ready
``axi_araddr``             in    16     read byte address
``axi_rvalid``             out   1      read data valid
``axi_rready``             in    1      read data ready
``axi_rdata``              out   32     read data
``axi_rresp``              out   2      read response
``axi_aresetn``            in    1      AXI domain reset, synchronous, active low
=========================  ====  =====  ==========================================

Interrupt, clock phase, clock and reset
---------------------------------------

These ports serve the whole block.

=========================  ====  =====  =========  ===========  ================================
Port                       Dir   Width  Clock      Edge         Meaning
=========================  ====  =====  =========  ===========  ================================
``irq_violation``          out   1      axi_clk    north        IRQ_EN[0] and the log holds an
                                                                entry, a level
``clk_div_phase``          out   1      clk        north        high in each ``clk`` cycle that
                                                                ends with a rising edge of
                                                                ``axi_clk``
``clk``                    in    1                 west middle  core clock, 1.4 GHz
``rst_n``                  in    1      clk        west middle  core reset, synchronous, active
                                                                low
=========================  ====  =====  =========  ===========  ================================

``rst_n`` must be held low for at least two ``clk`` cycles and
``axi_aresetn`` for at least two ``axi_clk`` cycles. ``axi_aresetn`` changes
only at rising edges of ``axi_clk``, except that while both resets are
asserted and the divider is stopped it may be released at any ``clk`` edge.

Test
----

The test ports are on the south edge and are used in the ``shift`` mode, in
which ``clk`` runs at 10 ns. In functional use ``test_mode`` and ``scan_en``
must be 0.

=========================  ====  =====  =====  ==========================================
Port                       Dir   Width  Clock  Meaning
=========================  ====  =====  =====  ==========================================
``scan_en``                in    1      clk    scan shift enable
``test_mode``              in    1      clk    test mode: clock gates on, SRAMs disabled,
                                               ``clk`` drives the AXI domain
``scan_in``                in    44     clk    chain inputs, bits 0 to 11 for the top,
                                               12+4s to 15+4s for slice s
``scan_out``               out   44     clk    chain outputs, numbered as ``scan_in``
=========================  ====  =====  =====  ==========================================

The RTL drives ``scan_out`` to 0, and the chains are stitched in the layout
after the first global placement. The top's 12 chains hold 1,451 or 1,452
flops each and every slice's four chains 1,377 or 1,378. A reset of both
domains is needed after test mode.

================
Credit protocols
================

Every credit port carries one pulse per credit. A pulse is one ``clk`` cycle
high, and a port that stays high for n cycles returns n credits. The holder of
the credits sends an item only while its count is above 0. The credits of the
block are listed below.

=============================  ====================  =========================  =====  =======
Credits for                    Held by               Returned on                Start  Largest
=============================  ====================  =========================  =====  =======
request ingress entries        fabric port p         ``fab{p}_req_credit``      0      8
writeback ingress entries      fabric port p         ``fab{p}_wb_credit``       0      8
response buffers               the block, per port   ``fab{p}_rsp_credit``      0      63
home-agent request buffers     slice s               ``ha{s}_req_credit``       0      63
home-agent writeback buffers   slice s               ``ha{s}_wb_credit``        0      63
=============================  ====================  =========================  =====  =======

After a core reset the fabric and the home agents count no credits. The
block returns eight credits on each fabric channel, one per cycle, once every
slice has finished clearing its tables (at most 300 cycles after the
release). The fabric returns its response buffer count on each
``fab{p}_rsp_credit`` and each home agent its buffer count per class, at most
63 each. Let edge R be the first ``clk`` edge that samples ``rst_n`` high. A
credit pulse sampled at edge R or later is counted, so a partner can return
credits from the cycle in which it releases ``rst_n``. Pulses sampled before
edge R are ignored.

A returned credit can be spent two edges after its pulse is sampled in the
top and three edges after in a slice, and a pulse and the use of a credit in
one cycle are both counted. For one header per cycle, a home agent needs at
least 13 credits per class and a fabric port at least 5 response credits,
plus one for each further cycle that it holds a buffer (specification,
section 9.3). The block never sends a completion or a permitted header
without a credit. A header that the fabric sends without a
credit breaks the protocol, and the block's behaviour is then undefined.

From the first edge after ``rst_n`` is sampled low, the block drives every
credit output, ``fab{p}_rsp_valid`` and ``ha{s}_valid`` low. A partner
therefore samples none of them high at edge R or later, until the block
returns its fabric credits after the clearing walk or sends new traffic, even
after the shortest reset of two cycles. Items inside the block at a core
reset are dropped, so the fabric and the home agents must reset their own
credit state with ``rst_n``.

============
Register map
============

Bus behaviour
-------------

The slave takes one access at a time and answers each one before it accepts
the next. When both ``axi_awvalid`` and ``axi_wvalid`` are high it raises
``axi_awready`` and ``axi_wready`` together for one cycle, and for a read it
raises ``axi_arready`` for one cycle. An access is accepted only at the rising
edge of ``axi_clk`` at which its valid and ready signals are all high. If the
valids are low at the edge that ends the ready cycle, as they are when the
master has gone into reset, nothing is accepted and the access has no effect.
When a write and a read are both waiting, the slave takes the kind that it
did not take last, and a write first after reset. The address bits [1:0] are
ignored, so each access is to a whole 32-bit register. The responses are as
follows.

=======================================================  ===========  =========
Access                                                   Response     Effect
=======================================================  ===========  =========
mapped register                                          OKAY (00)    yes
offset not in the map                                    DECERR (11)  none
CTRL write while the block is not idle                   SLVERR (10)  none
core-domain access cut by a core reset (below)           SLVERR (10)  lost
write to a read-only register                            OKAY (00)    none
read of a write-only register                            OKAY (00)    reads 0
=======================================================  ===========  =========

Let L be the first ``clk`` edge that samples ``rst_n`` low. A core-domain
access whose handshake completes by edge L+3 ends with SLVERR, or with OKAY if
it finished before the reset took hold. A read that ends OKAY returns the
state before or after the reset. A later access is held until STATUS.ready.

Read data is 0 with every SLVERR and DECERR. Write strobes are honoured per
byte on RW registers. TBL_CMD and LOG_CTRL act only when ``axi_wstrb[0]`` is
set. Reserved bits read as 0 and ignore writes.

A core-domain access is held, with its ready outputs low, while the core
domain is in reset or its slices are clearing, and after an AXI reset until
any core-domain operation accepted before that reset has finished in every
slice. The core-domain accesses are the reads of CTRL, LOG_STATUS and
LOG_DATA0 to LOG_DATA2, and the writes of CTRL, TBL_CMD and LOG_CTRL. Other
accesses are not held. Once accepted, a table operation is answered within
32 ``axi_clk`` cycles whatever the traffic, and any other access within 8.

Registers
---------

The registers are 32 bits wide at word-aligned byte offsets. Address bits 1
and 0 are ignored, so an unaligned address reaches the word that holds it.
The domain gives
the reset that clears a register, ``rst_n`` for the core domain and
``axi_aresetn`` for the AXI domain.

======  ==========  ======  ======  ============  ===================================
Offset  Name        Access  Domain  Reset value   Content
======  ==========  ======  ======  ============  ===================================
0x000   ID          RO      none    0x4D460108    block code, version, W (here 8)
0x004   CTRL        RW      core    0x00000001    enable, address map
0x008   STATUS      RO      mixed   0x00000000    ready, idle, table operation
0x00C   IRQ_EN      RW      AXI     0x00000000    interrupt enable
0x010   TBL_SEL     RW      AXI     0x00000000    entry, table, slice, raw
0x014   TBL_WDATA0  RW      AXI     0x00000000    write payload [31:0]
0x018   TBL_WDATA1  RW      AXI     0x00000000    write payload [56:32]
0x01C   TBL_INJ0    RW      AXI     0x00000000    error mask, codeword [31:0]
0x020   TBL_INJ1    RW      AXI     0x00000000    error mask, codeword [63:32]
0x024   TBL_CMD     WO      core    reads 0       table operation
0x028   TBL_RDATA0  RO      AXI     0x00000000    read result [31:0]
0x02C   TBL_RDATA1  RO      AXI     0x00000000    read result [63:32]
0x030   TBL_RSTAT   RO      AXI     0x00000000    status of the last read
0x040   LOG_STATUS  RO      core    0x00000000    entries held, overflow count
0x044   LOG_CTRL    WO      core    reads 0       pop, clear overflow
0x048   LOG_DATA0   RO      core    0x00000000    oldest entry, response [31:0]
0x04C   LOG_DATA1   RO      core    0x00000000    oldest entry, response [63:32]
0x050   LOG_DATA2   RO      core    0x00000000    oldest entry, routing fields
======  ==========  ======  ======  ============  ===================================

The fields of each register are listed below. Bits not listed are reserved.

==========  =======  ==============  ======  =====  ===================================
Register    Bits     Field           Access  Reset  Meaning
==========  =======  ==============  ======  =====  ===================================
ID          31:16    code            RO      4D46   block code
ID          15:8     version         RO      01     version
ID          3:0      width           RO      W      range entries per bucket
CTRL        0        enable          RW      1      0 permits every header
CTRL        2:1      gran            RW      0      g = 6, 8, 10, 12 for 0 to 3
CTRL        3        fold            RW      0      XOR fold of the upper address
STATUS      0        ready           RO      0      core out of reset, slices cleared
STATUS      1        idle            RO      0      no header held in the block
STATUS      2        table_busy      RO      0      a table operation is in progress
IRQ_EN      0        enable          RW      0      ``irq_violation`` follows the log
TBL_SEL     9:0      index           RW      0      entry index, segment uses [7:0]
TBL_SEL     12       table           RW      0      0 segment, 1 range
TBL_SEL     18:16    slice           RW      0      slice for reads and counters
TBL_SEL     20       raw             RW      0      1 reads the raw codeword
TBL_WDATA0  31:0     payload_low     RW      0      payload [31:0], segment [25:0]
TBL_WDATA1  24:0     payload_high    RW      0      range payload [56:32]
TBL_INJ0    31:0     mask_low        RW      0      XORed into codeword [31:0]
TBL_INJ1    31:0     mask_high       RW      0      XORed into codeword [63:32]
TBL_CMD     0        write           WO      0      write the entry in every slice
TBL_CMD     1        read            WO      0      read the entry of the slice
TBL_CMD     2        counters        WO      0      read the slice's error counters
TBL_RDATA0  31:0     result_low      RO      0      read result [31:0]
TBL_RDATA1  31:0     result_high     RO      0      read result [63:32]
TBL_RSTAT   0        corrected       RO      0      last read had a corrected error
TBL_RSTAT   1        uncorrectable   RO      0      last read was uncorrectable
LOG_STATUS  4:0      entries         RO      0      entries held, 0 to 16
LOG_STATUS  31:16    overflow        RO      0      completions not logged, saturating
LOG_CTRL    0        pop             WO      0      remove the oldest entry
LOG_CTRL    1        clear           WO      0      clear the overflow count
LOG_DATA0   31:0     response_low    RO      0      response header [31:0]
LOG_DATA1   31:0     response_high   RO      0      response header [63:32]
LOG_DATA2   5:0      partition       RO      0      requester partition
LOG_DATA2   10:8     slice           RO      0      slice that denied the header
LOG_DATA2   13:12    port            RO      0      fabric port
==========  =======  ==============  ======  =====  ===================================

STATUS is read through registers on ``axi_clk`` and may lag the core by two
``clk`` cycles. STATUS.idle is 1 when the core is ready and the block is idle
as the specification, section 3, defines it (no header held, and none in the
top's ingress and crossbar registers for eight cycles). STATUS.table_busy can be seen as 1 only after an AXI reset
that left a table operation running. A CTRL write takes effect at one
``clk`` edge if the block is idle just before it, and a header sampled at that
edge or later is steered and checked with the new value. The check applies
to every CTRL write, whatever its strobes.

LOG_DATA0 to LOG_DATA2 show the oldest entry and read as 0 when the log is
empty. A pop of an empty log has no effect. A LOG_CTRL write with both bits
set pops and clears. A pop or clear has acted when the LOG_CTRL write
response is given.

Table operations
----------------

Software stages an operation in TBL_SEL, TBL_WDATA0/1 and TBL_INJ0/1, then
writes TBL_CMD with one of its bits 2:0 set. The write response is given when
the operation has finished in every slice it addresses. A TBL_CMD write with
none of these bits set does nothing and answers OKAY. If more than one is set,
a write takes precedence over a read, and a read over the counters.

=================  ==========================================  ==================================
Command            Operation in the slices                     Result
=================  ==========================================  ==================================
write segment      every slice writes the codeword             none
                   E(TBL_WDATA0[25:0]) XOR TBL_INJ0 at
                   TBL_SEL.index[7:0]
write range        every slice writes the codeword             none
                   E({TBL_WDATA1[24:0], TBL_WDATA0}) XOR
                   {TBL_INJ1, TBL_INJ0} at TBL_SEL.index
read               slice TBL_SEL.slice reads the entry         corrected payload, zero-extended,
                                                               or the raw codeword if
                                                               TBL_SEL.raw is 1
read counters      slice TBL_SEL.slice reads its counters      TBL_RDATA0 = {UE count, CE count},
                                                               TBL_RDATA1 = 0
=================  ==========================================  ==================================

E() is the SEC-DED encoder of the specification, section 4.3. Both TBL_INJ
registers are cleared when a write is issued, so a mask applies to one write
only, and TBL_INJ1 has no effect on a segment write. A read loads TBL_RDATA0/1
and TBL_RSTAT from the addressed slice. A raw read reports the decode status
of the codeword as well, and a read of the counters reports status 0. An
uncorrectable read returns the data bits as stored. A range payload occupies
TBL_RDATA0 and TBL_RDATA1[24:0], a segment payload TBL_RDATA0[25:0].

===========
Slice ports
===========

Every ``mfw_slice`` copy has these ports and overrides no parameter. All run
on ``clk``, and each is driven and sampled by a register on both sides of the
boundary. The west-edge ports face the top's west band.

========================  ====  =====  ===================================================
West-edge port            Dir   Width  Meaning
========================  ====  =====  ===================================================
``clk``                   in    1      core clock
``rst_n``                 in    1      core reset from the top's pin reset register
``scan_en``               in    1      scan shift enable
``test_mode``             in    1      test mode
``scan_in``               in    4      the slice's scan chain inputs
``scan_out``              out   4      the slice's scan chain outputs, 0 until stitched
``in_req_valid``          in    1      a request header from the crossbar
``in_req_hdr``            in    96     the request header
``in_req_port``           in    2      fabric port of the request header
``in_wb_valid``           in    1      a writeback header from the crossbar
``in_wb_hdr``             in    96     the writeback header
``in_wb_port``            in    2      fabric port of the writeback header
``in_req_credit``         out   1      one pulse per request queue entry freed
``in_wb_credit``          out   1      one pulse per writeback queue entry freed
``psn_req_valid``         out   1      a request poison record
``psn_req_rec``           out   72     the record: port, partition, response header
``psn_wb_valid``          out   1      a writeback poison record
``psn_wb_rec``            out   72     the record: port, partition, response header
``psn_req_credit``        in    1      one pulse per request landing entry freed
``psn_wb_credit``         in    1      one pulse per writeback landing entry freed
``tbl_valid``             in    1      one-cycle pulse, a table operation for this slice
``tbl_op``                in    3      0 write segment, 1 write range, 2 read segment,
                                       3 read segment raw, 4 read range, 5 read range raw,
                                       6 read counters
``tbl_index``             in    10     entry index, segment uses [7:0]
``tbl_wdata``             in    64     full codeword for writes, segment uses [31:0]
``tbl_done``              out   1      one pulse when the operation has finished
``tbl_rdata``             out   64     read result, valid while ``tbl_done`` is high
``tbl_rstat``             out   2      {uncorrectable, corrected}, valid with
                                       ``tbl_done``, 0 for counters
``cfg_enable``            in    1      CTRL.enable, static while traffic flows
``slice_ready``           out   1      out of reset and the clearing walk finished
``slice_idle``            out   1      no header in the queues, pipeline or pass buffer
========================  ====  =====  ===================================================

The east-edge ports face the strip of port buffers.

========================  ====  =====  ===================================================
East-edge port            Dir   Width  Meaning
========================  ====  =====  ===================================================
``ha_valid``              out   1      a permitted header, from the edge-12 register
``ha_wb``                 out   1      1 for the writeback class
``ha_hdr``                out   96     the header as received
``ha_req_credit``         in    1      one pulse per home-agent request buffer freed
``ha_wb_credit``          in    1      one pulse per home-agent writeback buffer freed
========================  ====  =====  ===================================================

The slice registers ``rst_n`` once more for its own logic, which therefore
leaves reset one edge after the top's units. The registers behind
``in_req_credit``, ``in_wb_credit``, ``psn_req_valid``, ``psn_wb_valid``,
``tbl_done``, ``slice_ready``, ``slice_idle`` and ``ha_valid`` take the port
directly, so these outputs are low from the first edge after the port is
sampled low. The root clock gate is forced on from the same edge until one
edge after the slice's own reset is released.

The slice's landing credit counters start at LANDING_DEPTH (4). The top sends
a slice no further ``tbl_valid`` before its ``tbl_done``, and it sends
``tbl_valid`` for a read to the addressed slice only. ``tbl_done`` follows
``tbl_valid`` within 17 cycles. The crossbar sends a slice no header of a
class without a credit of that class, and its counters start at 8.

==================
Requests that meet
==================

The outcome of each case in which two requests or events meet on one address
or resource is given here, or else that the order is free. Terms follow the
specification, sections 8 to 11.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - The same line on the request and writeback channels
     - Both go to the same slice, into separate queues, and each is checked
       for its own access class. Their order at the home agent, and between
       their completions, is free. If both wait in the slice queues at once,
       the writeback is granted first. ``ha{s}_wb`` tells the home agent
       which is which.
   * - The same line twice on one channel
     - They reach the slice in channel order. If both are permitted they
       reach the home agent in that order. If both are denied, their
       completions leave the slice in that order unless a table write is
       accepted before the later completion leaves and answered after the
       older header was sampled (specification, section 10).
   * - Two ports to one slice in one cycle, one class
     - The crossbar passes one per cycle, round robin, starting after the
       port served last. The other waits in its steering register, which also
       holds back the later headers of its channel to every slice. The order
       between the ports is free.
   * - Two ports to one slice in one cycle, both classes
     - Both pass in the same cycle, because each class has its own crossbar
       path and queue.
   * - Two slices' completions for one response port in one cycle
     - While both classes have a completion for the port, the classes take
       turns, and among one class the slices are served round robin,
       starting after the slice served last. The others wait in their
       landing buffers. Every completion leaves within the bound of the
       specification, section 7, while the ports return their credits.
   * - Denied headers of one port and permitted headers of another port in
       one slice and class
     - They share the slice queue and the poison reservations. A denied
       header holds its reservation until its completion leaves the slice,
       so its port's response credits set the pace, and the permitted
       headers are granted in queue order as reservations are released. The
       permitted headers slow down but keep reaching the home agent
       (specification, section 9.2).
   * - A credit pulse and the use of a credit in one cycle
     - Both take effect. The pulse is counted and the credit is used, and
       the count stays right.
   * - The passes of one header
     - They are granted in bucket order and read one version of the tables.
       Only the first pass takes a home-agent credit, a poison reservation
       and returns a queue credit. A pass that needs the bank slot already
       booked by a new header waits one cycle, and while it waits nothing
       below it and no new header is granted. The last waiting pass and a
       new header can be granted in the same cycle (specification, section
       8.4).
   * - A table write against traffic
     - In each slice, headers granted before the write use the old entry for
       all their passes and headers granted after it use the new one. New
       grants stop from the cycle the operation reaches the slice until it
       has finished, at most 17 cycles. The slices apply a broadcast write
       independently, so headers to different slices around the write may see
       different versions. A header sampled at a fabric pin after the write
       response is checked against the new entry. The write clears every
       checked mark.
   * - A table read against traffic
     - As a write, but the tables and the checked marks are unchanged.
   * - Two table operations back to back
     - The second TBL_CMD write is not accepted before the first one's
       response, and the slices carry out operations in that order. The
       staging registers cannot change during an operation. TBL_INJ0/1 are
       cleared by the first write, so the second write injects no error unless
       they are written again.
   * - A header to a segment whose bucket count changes
     - The header uses one segment entry, old or new, for every pass. The
       write waits until the headers already granted have left the pipeline,
       and headers granted after it use the new count, so headers of one
       class to that segment keep their order across the change. A count of 0
       denies with reason SEGMENT.
   * - A probe in flight and a credit that arrives for its class
     - If the probed header is the oldest of its class, the class waits for
       its verdict. A denied header leaves as a completion, and a permitted
       one is then granted normally and checked again. No header reaches the
       home agent twice.
   * - A checked header and a table write
     - The mark is cleared, and the header is probed or granted again under
       the new tables.
   * - A home agent that stops returning credits
     - Headers of its class in the slice queue are probed. Denied ones leave
       as completions, and permitted ones stay queued, marked checked. Once
       the queue holds only checked headers, headers of that slice and class
       wait in the ingress FIFOs whatever their verdict, and the later
       headers of their fabric channels wait behind them.
   * - CTRL write with traffic in flight
     - The write answers SLVERR and has no effect unless the block is idle
       at the edge where it would take effect (no header held, and none in
       the top's ingress and crossbar registers for eight cycles). Completions
       still leaving do not count. A header sampled at that edge or later
       uses the new value.
   * - The log full
     - The completion is still sent and the overflow count is incremented,
       saturating at 0xFFFF. The log keeps its entries. When several
       completions meet a log with room for fewer, the lower port numbers
       are logged and the others counted.
   * - A log pop and new completions in one cycle
     - The entry freed by the pop can take one of the completions of that
       cycle. A clear of the overflow count in a cycle with dropped
       completions leaves the count of that cycle's drops.
   * - A core reset against traffic
     - Every header and completion inside the block is dropped. The outputs
       go low as in section 2, pulses sampled before edge R are ignored, the
       tables are cleared, and the ingress returns its credits after the
       walk.
   * - A core reset against an outstanding bus access
     - A core-domain access whose handshake completes by edge L+3 ends as
       section 3.1 states. One that ends with SLVERR reads 0, and its effect
       may be lost. A later one is held until STATUS.ready. AXI-domain
       accesses go on as usual.
   * - An AXI reset against traffic
     - Traffic, the tables, the log and CTRL are unaffected. IRQ_EN returns to
       0, so ``irq_violation`` falls.
   * - An AXI reset against an outstanding bus access
     - The transfer ends without a response. A core-domain operation that was
       accepted is carried out in the core (a write takes effect, a pop
       pops), and its response and read result are discarded. TBL_RDATA and
       TBL_RSTAT read 0. New core-domain accesses are held until it has
       finished in every slice.
   * - Both resets
     - Both domains are reset, ``axi_clk`` stops low, and the AXI ready and
       valid outputs and ``irq_violation`` are held low until the AXI
       domain's internal reset has ended.
   * - An access in the first cycle after the core reset ends
     - A core-domain access is held until STATUS.ready, at most 300 cycles
       after the release, and then carried out. An AXI-domain access is served
       at once.
   * - An access in the first cycle after the AXI reset ends
     - The ready outputs stay low until the internal reset has ended, two
       rising edges of ``axi_clk`` after the divider starts if it was
       stopped. The access is then served, or held if it is a core-domain
       access and an earlier operation is still running.
   * - A header in the first cycle after the core reset ends
     - It cannot occur, because the fabric holds no credit until the walk has
       finished.
