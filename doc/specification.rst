##########################
Penzance-MFW specification
##########################

.. sectnum::
   :suffix: .

======
Design
======

Penzance-MFW is the memory firewall and partition address map of a node
controller in a partitioned multi-socket server. It sits in front of the
node's eight DDR5-5600 home agents and runs on the memory controller clock
``clk`` at 1.4 GHz. Four fabric ports send it 96-bit coherent headers, each
port on a request channel and a writeback channel. The address map steers
each header to one of eight slices, one per home agent. The slice reads the
segment entry that the address selects, reads the buckets of range entries
that the segment points to, and checks the requester against the owner of the
one range that holds the address. A permitted header goes to the slice's home
agent unchanged. A denied header becomes a poisoned completion on the response
port of the fabric port that sent it, and it is entered in a 16-entry
violation log that can raise an interrupt. Software programs the tables and
the map through a 32-bit AXI4-Lite register file that runs on ``axi_clk``,
``clk`` divided by two.

The block is built in ASAP7 as a top level, ``mfw_top``, that holds eight
copies of one hardened partition, ``mfw_slice`` (instances ``u_slice0`` to
``u_slice7``). Slice s serves home agent s. Each slice checks one header per
cycle, so the unit checks 8 x 1.4 GHz = 11.2 G headers/s when each segment
fits in one bucket. Each further bucket of a segment takes one more cycle of
the slice.

The fixed sizes below are held in the package ``mfw_pkg``. All units must
work for any W from 2 to 8.

=================  =======  ==============================================
Name               Value    Meaning
=================  =======  ==============================================
W                  8        range entries per bucket (accepted 2 to 8)
NUM_SLICES         8        slices, one per home agent
NUM_PORTS          4        fabric ports
HDR_W              96       header width
RSP_W              64       response header width
PSN_W              72       poison record width, slice to top
QUEUE_DEPTH        8        slice request and writeback queues
PSN_DEPTH          8        slice poison queue of each class
INGRESS_DEPTH      8        top ingress FIFO of each fabric channel
LANDING_DEPTH      4        top landing buffer per slice and class
MAX_BUCKETS        3        largest bucket count of a segment
SLICE_SCAN_CHAINS  4        scan chains of one slice
TOP_SCAN_CHAINS    12       scan chains of the top's own logic
SCAN_CHAINS        44       top-level scan ports, 12 + 8 x 4
HA_CREDIT_W        6        home-agent credit counter of each class (0 to 63)
RSP_CREDIT_W       6        response credit counter of each port (0 to 63)
=================  =======  ==============================================

=======================
Header and access class
=======================

A header carries the line address and the requester as follows. The
physical address is 44 bits wide, and the header holds PA[43:6], so PA[n] is
header bit n + 52.

=========  ===========================  ====================================
Bits       Field                        Use
=========  ===========================  ====================================
95:58      line address PA[43:6]        slice, segment and page
57:52      requester partition (6)      owner check
51:47      opcode (5)                   access class on the request channel
46:35      tag (12)                     response header
34:25      source identifier (10)       response header
24:0       attributes (25)              passed through unchanged
=========  ===========================  ====================================

The segment index is PA[43:36] (256 segments) and the page within the
segment is PA[35:12] (4 KB pages). The firewall decodes only opcode bit 4.
The access class that a header needs is given below.

=============  ===============  ===============
Channel        Opcode           Access needed
=============  ===============  ===============
request        0x00 to 0x0F     read
request        0x10 to 0x1F     write
writeback      any              write
=============  ===============  ===============

The class of a header is the channel it arrived on. Requests and writebacks
have separate queues, credits and poison paths throughout.

===========
Address map
===========

The address map selects the slice from address bits chosen by CTRL.gran and
CTRL.fold. With g = 6 + 2 x CTRL.gran, the slice is

    slice = PA[g+2:g] XOR fold

where fold is 0 when CTRL.fold is 0, and otherwise the XOR of the 3-bit
fields PA[g+3k+2 : g+3k] for k = 1, 2, and so on up to the last field that
holds a bit of PA[43]. Bits above PA[43] read as 0. The table gives the
settings.

=========  ====  =================  ===================================
CTRL.gran  g     Interleave         Fold fields (k)
=========  ====  =================  ===================================
0          6     64 B line          1 to 12, last field PA[44:42]
1          8     256 B              1 to 11, last field PA[43:41]
2          10    1 KB               1 to 11, last field PA[45:43]
3          12    4 KB               1 to 10, last field PA[44:42]
=========  ====  =================  ===================================

The map belongs to the core domain. CTRL can be written only while the block
is idle, which means that no header is held in an ingress register or FIFO, a
steering or crossbar register, a slice queue, a pipeline or a pass buffer. A
line therefore cannot have two slices at once. Poisoned completions on their way
out do not count. A header takes a few cycles to show in a slice's idle flag,
so the block counts as idle only from eight cycles after the last header has
left the top's ingress and crossbar registers.

======
Tables
======

Each slice holds a full copy of both tables. The register file computes the
check bits once and broadcasts each write to all eight slices.

Segment table
-------------

The segment table is one 256 x 32 SRAM indexed by PA[43:36]. Its codeword
holds 26 payload bits in [25:0] and 6 check bits in [31:26].

=======  ===================  ===============================================
Bits     Field                Meaning
=======  ===================  ===============================================
25       valid                the segment has ranges
24:23    bucket count k       1 to 3, and 0 denies (SEGMENT)
22:14    first bucket b0      9 bits
13:0     reserved             stored and read back, no effect on checks
=======  ===================  ===============================================

Range table
-----------

The range table holds 1,024 entries in eight 128 x 64 SRAM banks. Its
codeword holds 57 payload bits in [56:0] and 7 check bits in [63:57]. Base
and limit are pages within the segment.

=======  ===================  ===============================================
Bits     Field                Meaning
=======  ===================  ===============================================
56       valid                the entry takes part in checks
55       read                 read access permitted
54       write                write access permitted
53:48    owner                owner partition
47:24    limit                last page, PA[35:12]
23:0     base                 first page, PA[35:12]
=======  ===================  ===============================================

An entry hits when it is valid and base <= PA[35:12] <= limit.

SEC-DED code
------------

Both codes are extended Hamming codes of full length, so each syndrome names
a bit of the codeword. The data bits occupy the low end of the codeword.

1. Data bit d (counting from 0) takes the Hamming position p(d), which is the
   (d+1)-th integer of 3 or more that is not a power of two (3, 5, 6, 7, 9,
   10, ..., 15, 17, ...). The segment code uses d = 0 to 25 (positions up to
   31) and the range code d = 0 to 56 (positions up to 63).
2. Check bit c_j is the XOR of the data bits whose position has bit j set,
   for j = 0 to 4 (segment) or 0 to 5 (range).
3. The overall parity bit, c_5 (segment) or c_6 (range), is the XOR of all
   data bits and all c_j.
4. The codeword is {c_top, ..., c_1, c_0, data}. c_0 sits just above the
   data, at bit 26 (segment) or bit 57 (range).

The masks below give, for each check bit, the data bits that it covers (bit
d of the mask set means data bit d is included). They follow from the rules
above and serve as a cross-check.

=========  ====================  ========================
Check bit  Segment mask (26 b)   Range mask (57 b)
=========  ====================  ========================
c_0        0x2AAAD5B             0x155555556AAAD5B
c_1        0x333366D             0x19999999B33366D
c_2        0x3C3C78E             0x1E1E1E1E3C3C78E
c_3        0x3FC07F0             0x1FE01FE03FC07F0
c_4        0x3FFF800             0x1FFFE0003FFF800
c_5        overall parity        0x1FFFFFFFC000000
c_6        (none)                overall parity
=========  ====================  ========================

A decoder recomputes the check bits from the stored data. The syndrome s is
the recomputed c_j XOR the stored c_j (5 or 6 bits), and P is the XOR of the
whole stored codeword. The outcome is as follows.

=====  ========  ==================  ==========================================
P      s         Status              Action
=====  ========  ==================  ==========================================
0      0         clean               none
1      0         corrected           the overall parity bit was wrong
1      2^j       corrected           check bit c_j was wrong
1      other     corrected           data bit d with p(d) = s is inverted
0      not 0     uncorrectable       data returned as stored
=====  ========  ==================  ==========================================

The all-zero codeword is valid and decodes to an all-zero payload. These
codewords can be used to check an encoder.

==============================================================  ====================
Payload                                                         Codeword
==============================================================  ====================
segment: valid, k = 1, b0 = 6                                   0x86818000
segment: valid, k = 3, b0 = 511, reserved 0x1234                0x67FFD234
range: valid, read, write, owner 0x2A, base 0x10, limit 0xFF    0x1BEA0000FF000010
==============================================================  ====================

Buckets, banks and rows
-----------------------

A bucket is W consecutive range entries. Lane i (i = 0 to W-1) of bucket b
holds entry e = (b x W + i) mod 1024, and entry e lives in bank e mod 8 at row
e div 8. Because W <= 8, the W entries of one bucket always lie in W
different banks, so one pass reads each bank at most once. With W = 8 a
bucket is one row of all eight banks. Banks that a pass does not need are not
enabled.

A segment with count k uses buckets b0, b0+1, ..., b0+k-1. Bucket numbers are
taken mod 1024, and entry indices wrap mod 1024. The table gives the mapping
for each accepted W with one example bucket.

===  ===================  ======================  ==========================================
W    Entries of bucket b  Distinct buckets        Example
===  ===================  ======================  ==========================================
2    2b, 2b+1             512                     b = 5: entries 10, 11, banks 2, 3, row 1
3    3b to 3b+2           341, and 341 wraps      b = 2: entries 6, 7 (banks 6, 7, row 0),
                          to entries 1023, 0, 1   entry 8 (bank 0, row 1)
4    4b to 4b+3           256                     b = 3: entries 12 to 15, banks 4 to 7,
                                                  row 1
5    5b to 5b+4           204, and 204 wraps      b = 1: entries 5 to 7 (banks 5 to 7,
                          to 1020 to 1023, 0      row 0), 8, 9 (banks 0, 1, row 1)
6    6b to 6b+5           170, and 170 wraps      b = 1: entries 6, 7 (banks 6, 7, row 0),
                          to 1020 to 1023, 0, 1   8 to 11 (banks 0 to 3, row 1)
7    7b to 7b+6           146, and 146 wraps      b = 1: entry 7 (bank 7, row 0), 8 to 13
                          to 1022, 1023, 0 to 4   (banks 0 to 5, row 1)
8    8b to 8b+7           128                     b = 5: entries 40 to 47, banks 0 to 7,
                                                  row 5
===  ===================  ======================  ==========================================

Lane i takes its data from bank (b x W + i) mod 8, so the lanes see the banks
rotated by (b x W) mod 8. Where W divides 1024, buckets b and b + 1024/W
name the same entries.

=================
Check and verdict
=================

The check of one header uses the corrected segment entry and the corrected
range entries of all buckets of its segment. The number of passes is k when
the segment entry is free of uncorrectable errors, valid and has 1 <= k <= 3.
Any other segment entry gives one pass in which the range banks are not read.

A header is permitted when its segment entry is usable, no range entry read
for it is uncorrectable, and exactly one entry hits over all its buckets,
that entry's owner equals the requester partition, and that entry grants the
access class the header needs. An uncorrectable range entry takes no part in
the hit count. Otherwise the header is denied with one of the reasons below.

====  ==========  ==========================================================
Code  Name        Meaning
====  ==========  ==========================================================
0     PERMIT      the header is permitted (not used in completions)
1     NO_HIT      no entry hit in any bucket of the segment
2     MULTI_HIT   more than one entry hit over all buckets
3     OWNER       one hit, and the requester partition is not the owner
4     ACCESS      one hit, owner matches, the entry lacks the access needed
5     SEGMENT     segment entry invalid, or bucket count 0
6     SEG_UE      uncorrectable error in the segment entry
7     RANGE_UE    uncorrectable error in a range entry read for the header
====  ==========  ==========================================================

When several reasons apply, the first in this order is reported: SEG_UE,
SEGMENT, RANGE_UE, MULTI_HIT, NO_HIT, OWNER, ACCESS.

With CTRL.enable at 0 every header is permitted. The tables are still read
and the errors still counted, and the number of passes follows the rule
above. CTRL.enable resets to 1 and the tables clear to all-zero codewords, so
after a core reset every header is denied with reason SEGMENT until software
programs the tables.

==============
Error counting
==============

Each slice keeps two 16-bit counters that saturate at 0xFFFF and are cleared
only by ``rst_n``. A pass is one bank read slot of one header. The first pass
reads the segment entry and the range entries of the first bucket, and each
further pass reads the range entries of one bucket. The CE counter is
incremented by one for each pass in which at least one codeword read had a
corrected error, and the UE counter by one for each pass in which at least
one codeword read was uncorrectable. A pass that has both increments both.
Table read-back (section 8.5) leaves the counters unchanged. Software reads
them with TBL_CMD[2].

====================
Poisoned completions
====================

A denied header leaves the slice as a poison record, and the top sends it as
a 64-bit response header on the response port of the fabric port that sent
it.

=======  ================================  ====================================
Bits     Response header field             Source
=======  ================================  ====================================
63:26    line address PA[43:6]             header bits 95:58
25:14    tag                               header bits 46:35
13:4     source identifier                 header bits 34:25
3        writeback class                   1 when it came on the writeback
                                           channel
2:0      reason                            section 5
=======  ================================  ====================================

The poison record adds the routing fields in front of the response header.

=======  ================================
Bits     Poison record field
=======  ================================
71:70    fabric port
69:64    requester partition
63:0     response header
=======  ================================

Each slice has a poison queue of PSN_DEPTH entries for each class. A record
enters it at the verdict and leaves toward ``rsp_merge`` through the slice's
``psn_req`` or ``psn_wb`` port when the slice holds a landing credit of that
class. ``rsp_merge`` has a landing buffer of LANDING_DEPTH entries for each
slice and class, written straight from the slice's port and read at its head
only. Each response port takes at most one completion per cycle and needs a
response credit for it. While both classes have a landing head addressed to a
port, the port serves them in turn, and otherwise it serves the class that
has one. Within a class it serves the slices round robin, starting after the
slice that it served last.

A record at the head of its landing buffer therefore leaves at the latest
with the 16th completion of its port, because at most seven other slices of
its class go first and each of them, and the record itself, can be preceded
by one completion of the other class. The landing buffers are shared by the
four ports, so a record also waits for the records ahead of it. At its write
into the poison queue it has at most PSN_DEPTH - 1 records ahead in that
queue and LANDING_DEPTH in the landing buffer or on their way to it, so it is
at most the 12th to leave. After each departure the next record reaches the
head within 6 cycles (the landing loop of section 9.3). While every port with
records ahead returns its credits, a record reaches the response pin at most
12 x (6 + T) cycles after its write into the poison queue, where T is the
longest time that one of those ports takes for 16 completions while it has
records waiting. A port with n response credits and a credit loop of L
cycles takes at most ceil(16 / n) x L cycles for them, and 16 cycles when n
is at least L. The table gives the bound for two cases.

=================  ===========  ==========  ================
Response credits   Credit loop  T (cycles)  Bound (cycles)
=================  ===========  ==========  ================
5 or more          5            16          264
2                  5            40          552
=================  ===========  ==========  ================

A port that holds its credits keeps its own records waiting, and with them
the records of other ports behind them in the same landing buffers.

Each completion sent on a response port is entered in the violation log in
the same cycle. Up to four completions can be sent per cycle, and they are
logged in port order (port 0 first). The log holds 16 entries, each with the
response header, the requester partition, the slice and the fabric port. A
completion that finds the log full is still sent, and the overflow count
(16 bits, saturating) is incremented instead. A pop through LOG_CTRL frees
its entry for the completions of the same cycle, and a clear of the overflow
count in a cycle with dropped completions leaves the count of that cycle's
drops. ``irq_violation`` is IRQ_EN[0] AND (the log
holds at least one entry), driven by an ``axi_clk`` register.

========
Pipeline
========

Header path
-----------

The header path is a fixed chain of registers. Edge 1 samples the header at
the fabric pin, and edge 12 launches it onto the home-agent pin.

====  =====  ==========================================================
Edge  Level  Register
====  =====  ==========================================================
1     top    ingress register beside the fabric pins
2     top    steering register, header and its slice number
3     top    crossbar output register beside the slice's west edge
4     slice  queue entry, written straight from the port
5     slice  grant, the segment SRAM captures PA[43:36]
6     slice  corrected segment entry, near the middle of the banks
7     slice  each bank captures its row
8     slice  raw bank data beside each bank
9     slice  SEC-DED decode
10    slice  base, limit, owner and access compare
11    slice  hit reduction and verdict
12    slice  home-agent output register at the east edge
====  =====  ==========================================================

The ingress FIFO lies between the ingress register and the steering
register, and it is bypassed while it is empty. The slice queue entry is the
slice's input register. The crossbar adds the 2-bit fabric port to the header, and the
home agent receives the 96 header bits unchanged. A denied header is written
into the poison queue one edge after its verdict (edge 12 for one bucket), so
that the queue's write stays off the verdict's path. Its record is launched
from the slice's west edge at the next edge, written into the landing buffer
one edge later, and launched onto the response pin one edge after that.

The pipeline never stalls after a grant. Without contention (no other traffic
in the block, and all credits available) the edges of a lone header are as
given here.

===========  ==========  ========  ===========  ==================
Bucket       Bank slots  Verdict   Home-agent   Response pin
count k                            pin          (if denied)
===========  ==========  ========  ===========  ==================
1            7           11        12           15
2            7, 8        12        13           16
3            7, 8, 9     13        14           17
===========  ==========  ========  ===========  ==================

A header whose segment entry denies takes one pass and the timing of k = 1.
The home agents' trackers are sized for 14 edges, so the bucket count is
limited to 3. A permitted header therefore always meets the 14-edge limit
without contention, and count 0 is denied.

Further passes
--------------

The arbiter learns k from the corrected segment entry at edge 6. A further
pass enters at the bank stage with the segment entry and the header held in
the pass buffer, and the verdict stage combines all passes of one header
(hit count over all buckets, the single hit's owner and permissions, and the
uncorrectable flag). The passes of one header are granted in bucket order.
The home-agent credit, the poison reservation and the queue credit belong to
the first pass only.

Arbiter
-------

The arbiter makes one choice per cycle, in this order: a table operation, a
writeback further pass, the writeback queue, a request further pass, the
request queue. The one exception is a queue grant that goes with the last
waiting pass (section 8.4). Between two waiting passes of one class, the
older header's pass goes first. A queue grant is either normal or a probe
(section 9.1).

Bank read slots
---------------

A new header granted at edge t books bank slot t+2, and a further pass
granted at edge t uses slot t+1. A pass can be granted only when slot t+1 is
free, that is when no new header was granted at edge t-1. While a pass
waits, the arbiter grants nothing below it in the order and no new header of
either class. When the pass granted at edge t is the only one still waiting
and the last of its header, a queue grant can be made at the same edge as
well, unless a table operation is pending, and the new header reads the banks
in slot t+2.

No bank slot is therefore left empty while a pass or a grantable header
waits. A stream of k-bucket headers into one slice is checked at 1/k headers
per cycle (1, 0.5 and 0.333 for k = 1, 2 and 3), and a mixed stream uses
every slot. At most two headers are in the multi-pass state at a time, and
the pass buffer has two entries. New header grants stop for at most four
cycles in the worst case, two 3-bucket headers granted on consecutive edges t
and t+1, whose four further passes are granted at edges t+3 to t+6. The next
queue grant is made at edge t+6 with the last of them.

Table operations
----------------

A table operation is granted only when no header is in the pipeline or the
pass buffer, and while one is pending no new header is granted. Each header
therefore sees one version of the tables from its first pass to its last. A
pipeline drains in at most 12 cycles, so an operation is granted at most 13
cycles after the slice samples ``tbl_valid`` and ``tbl_done`` follows at most
4 cycles after the grant. Any table write clears all checked marks in the
slice (section 9.1).

Read-back returns, from one slice, the corrected payload (zero-extended) or
the raw codeword of one entry, or the two error counters as {UE count, CE
count} in the low 32 bits. The status {uncorrectable, corrected} of the read
codeword comes with it (0 for the counters).

========================
Flow control and credits
========================

Grants, probes and checked marks
--------------------------------

A normal grant of a queued header needs a home-agent credit of its class and
a free poison reservation of its class, and takes both. Its queue slot is
freed at once and a queue credit is returned to the crossbar. Normal grants
take the oldest header of the class, whether checked or not. If the oldest is
in flight as a probe, the class waits for that verdict.

When a class has no home-agent credit, its queue can still be served by
probes, so that a header that will be denied does not wait for a credit. A
probe grant needs only a poison reservation, and the header stays in its
queue slot. Probes take the oldest unchecked header that is not in flight.
At the verdict of a probe:

* A denied header becomes a poison record, its slot is freed and a queue
  credit is returned.
* A permitted header is marked checked, its poison reservation is released,
  and it stays queued.

A checked header is not probed again. It is granted normally once a credit
of its class is there, and it is checked again then. Any table write clears
all checked marks. Probes and normal grants book bank slots alike.

Verdicts and reservations
-------------------------

A permitted header goes to the home agent, using its credit and releasing its
poison reservation. A denied header enters the poison queue, using its
reservation, and returns its home-agent credit to the counter if its grant
took one. From the slice queue on, a denied header therefore never waits on
a home-agent credit that a permitted one holds. Each class has PSN_DEPTH
reservations, one per entry of its poison queue.

The reservations of a class are shared by the four fabric ports. A denied
header holds its reservation until its record is launched toward the landing
buffer, so a port whose denied headers arrive faster than its response
credits return can hold most reservations of a class in the slices that it
sends to. Permitted headers of other ports in those slices then wait in the
slice queue and are granted in queue order as reservations are released.
Each such wait ends, because every record leaves within the bound of section
7, but the permitted headers of that class are slowed to the rate at which
the slow port takes its completions.

The guarantee does not reach back into the top. While a home agent stalls,
the permitted headers of its class stay in the slice queue, marked checked,
and once the queue holds nothing else the crossbar has no credit for that
slice and class. A header still in its ingress FIFO then waits behind them
whatever its verdict, and so do the later headers of its fabric channel.

Credit loops
------------

Each credit port carries one pulse per credit, and each pulse is sampled
into a register without reset at the receiving pin. In the top, the counter
adds the sampled pulse at the next edge and keeps a registered flag of a
nonzero count, so a credit sampled at edge t can be spent at edge t+2. In a
slice, the pulse passes a second register before the counter adds it, so
that a pulse sampled at edge R (section 11.1) reaches the counter after it has
left reset, and a credit sampled at edge t can be spent at edge t+3. The
ingress returns a credit from a register one edge after the header has left
for the steering register.

The loops below are counted in cycles from the edge at which a credit is
spent to the edge at which it can be spent again. The partner outside is
assumed to register each pin, to return a credit on the edge after it
samples the item, and to spend a credit on the edge after it samples the
pulse. Each further cycle that a partner takes adds one credit to the need.

+---------------------------+------------------------------------------+--------+----------+
| Loop                      | Path (edges from the spend at t)         | Round  | Credits  |
|                           |                                          | trip   | provided |
+===========================+==========================================+========+==========+
| ingress, per fabric       | fabric launches t, ingress register t+1, | 5      | 8        |
| channel                   | steering t+2, credit pulse t+3, fabric   |        |          |
|                           | samples t+4 and spends t+5               |        |          |
+---------------------------+------------------------------------------+--------+----------+
| crossbar to slice queue,  | crossbar register t, queue t+1, grant    | 5      | 8        |
| per slice and class       | and credit pulse t+2, top samples t+3,   |        |          |
|                           | count t+4, crossbar spends t+5           |        |          |
+---------------------------+------------------------------------------+--------+----------+
| home agent, per slice and | grant t (edge 5), home-agent register    | 13     | returned |
| class                     | t+7, home agent samples t+8 and pulses   |        | by the   |
|                           | t+9, slice samples t+10, second register |        | home     |
|                           | t+11, count t+12, grant t+13             |        | agent    |
+---------------------------+------------------------------------------+--------+----------+
| landing, per slice and    | record launched t, landing t+1, response | 6      | 4        |
| class                     | register and credit pulse t+2, slice     |        |          |
|                           | samples t+3, second register t+4, count  |        |          |
|                           | t+5, slice spends t+6                    |        |          |
+---------------------------+------------------------------------------+--------+----------+
| response, per port        | response register t, fabric samples t+1  | 5      | returned |
|                           | and pulses t+2, top samples t+3, count   |        | by the   |
|                           | t+4, top spends t+5                      |        | fabric   |
+---------------------------+------------------------------------------+--------+----------+
| poison reservation, per   | grant t, verdict t+6. Permitted:         | 8 or 9 | 8        |
| slice and class           | released t+7, spent t+8. Denied: queue   |        |          |
|                           | write t+7, record launched and released  |        |          |
|                           | t+8, spent t+9                           |        |          |
+---------------------------+------------------------------------------+--------+----------+

For one header per cycle in one class, the ingress FIFOs and the slice queues
cover their loops with three entries to spare, which absorb stalls behind the
other class, a missing home-agent credit or a probe. A home agent must return
at least 13 credits per class, and a fabric port at least 5 response credits,
plus one for each further cycle that it holds a buffer. The counters hold up
to 63. The landing loop needs 6 credits and LANDING_DEPTH gives 4, so one
slice and class sends at most four completions in six cycles. A slice whose
headers of one class are all denied therefore checks about 0.67 headers per
cycle of that class, a rate at which the 9-cycle reservation loop of a denied
header needs only 6 of the PSN_DEPTH reservations. The other reservations
stay free for permitted headers as long as the response ports take the
completions at that rate (section 9.2).

After a core reset the crossbar counters start at QUEUE_DEPTH and the slice's
landing counters at LANDING_DEPTH. The home-agent and response counters start
at 0, and their partners return their buffer counts by pulses. Once every
slice is ready, each fabric channel receives INGRESS_DEPTH credits, one per
cycle.

========
Ordering
========

The ingress register, the FIFO and the steering register keep the order of
each fabric channel, so a slice receives the headers of one channel in their
order on that channel. The crossbar serves the four ports round robin for each slice and
class, starting after the port it served last, so the order between ports is
free.

Within a slice, permitted headers of one class to one segment reach the home
agent in the order the slice received them. Poisoned completions of one class
to one segment leave the slice in that order unless a table write is
accepted before the later completion leaves and answered after the older
header was sampled. Normal grants take the oldest header, probes take the
oldest unchecked one, and headers of one segment have one bucket count, so
neither probes nor further passes reorder them. A table write can, however,
turn a checked header into a denied one after a younger header of its class
has been denied by a probe, and the older completion then leaves second.
Everything else is free: the two classes, headers to different segments (a
1-bucket header can overtake a 3-bucket one), and a permitted header against
a denied one. The outcome for
each case in which two requests meet on one address or resource is listed in
the interface description, section "Requests that meet".

Inside a slice, writebacks never wait behind requests for a credit, a queue
slot or a poison entry, because each class has its own. A writeback waits
for a request only while a request's further pass holds the arbiter, at most
four cycles (section 8.4). The fabric response port and its credits are
shared by both classes of its port, and there the classes take turns while
both wait (section 7). A writeback completion can therefore follow at most
one request completion of its port, and a slice's writeback poison entries
are freed no slower than every second completion of that port. Neither class
of completions can hold back the other without bound.

===================
Resets and clearing
===================

Both resets are synchronous and active low. ``rst_n`` resets the core domain
(everything on ``clk``), and ``axi_aresetn`` resets the AXI domain (the
register file's bus side, the table staging registers, IRQ_EN and the
interrupt register). Every flop has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous one.

Core reset
----------

Let edge R be the first ``clk`` edge at which ``rst_n`` is sampled high.
``rst_n`` is sampled at the pin by reset registers in the top, one for each
slice and for each unit of the top, and each slice registers its ``rst_n``
port once more. The top's logic therefore runs from edge R+1 and the slices'
from edge R+2. A slice's output registers and its root gate enable take the
port without that second register. The credit and valid outputs of the block,
and the credit, valid, done, ready and idle outputs of each slice, are
therefore low from the first edge after ``rst_n`` is sampled low, even for the
shortest reset of two cycles. The root gate enable is held by either reset,
so the gate is open at both edges that apply the slice's own reset and at the
first edge after them, where the walk starts. No gated register keeps a value
from before the reset. The registers that carry credit pulses from a pin to a counter have no
reset, and a slice has two of them in a row. A pulse sampled at edge
R or later is counted, and pulses sampled before edge R are ignored. A
partner can therefore return credits from the cycle in which it releases
``rst_n``.

A core reset alone clears the queues, pipelines, credits, the log, the
overflow count, the error counters and CTRL. From edge R+2 each slice walks
both tables and writes an all-zero codeword into every row, one row of every
memory per cycle, 256 cycles in all. ``slice_ready`` rises when the walk has
finished, and STATUS.ready rises when every slice is ready, at most 300
cycles after edge R. Only then does the ingress return its first credit. A
core-domain access whose handshake completes by edge L+3, where L is the
first ``clk`` edge that samples ``rst_n`` low, ends with SLVERR, or with OKAY
if it finished before the reset took hold, because the bus side learns of
the reset through registers on ``axi_clk``. A later one is held until
STATUS.ready. AXI-domain registers keep their values, and ``axi_clk`` keeps
running.

AXI reset
---------

A reset of the AXI domain alone ends any bus transfer in progress. Traffic,
the tables, the log and the core-domain registers stay as they were. A
core-domain operation accepted before the reset is carried out in the core
domain, and its response, including any read result, is discarded. An access
counts as accepted only at its handshake edge, as the interface description,
section "Bus behaviour", defines it, so an access whose ready was raised but
whose master went into reset before that edge has no effect. A handshake at
the edge that first samples ``axi_aresetn`` low still counts as accepted,
because the register file sees the reset only through its synchronizer. New core-domain
accesses are held until an accepted operation has finished in every slice.
AXI-domain registers return to their reset values.

The AXI domain's internal reset is asserted while ``axi_aresetn`` is low and
for the first two rising edges of ``axi_clk`` after the divider starts. The
outputs ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
``axi_rvalid`` and ``irq_violation`` are held low by a ``clk``-domain register
while the divider is stopped, and from the first rising edge of ``axi_clk``
after ``axi_aresetn`` is sampled low (section 12), until that internal reset
has ended. In the first two ``axi_clk`` cycles of an AXI reset they can still
be high, and the master ignores them while its reset is asserted.

Both resets
-----------

While both resets are asserted the divider is stopped with ``axi_clk`` low,
the AXI outputs above are held low by the forcing register, and both domains
are reset. The first rising edge of ``axi_clk`` comes within three ``clk``
edges after either reset is sampled high. A reset is also needed after test mode, because scan leaves
the state undefined.

========
Clocking
========

``clk`` is the core clock, 714 ps. ``axi_clk`` is ``clk`` divided by two by a
divider register in ``clk_rst``, followed by a clock mux cell that selects
``clk`` instead while ``test_mode`` is high. The generated clock is defined on
the mux output. ``axi_clk`` clocks only the register file's bus side, the bus
side of the log and the interrupt register. All data between the two clocks
is timed synchronously, because both come from one source.

The divider is stopped, with ``axi_clk`` low, only while both ``rst_n`` and
``axi_aresetn`` are asserted. It stops after a falling edge of ``axi_clk``, so
no phase of ``axi_clk`` is ever shortened. ``clk_div_phase`` is a ``clk``
register output that is high in each ``clk`` cycle that ends with a rising
edge of ``axi_clk``, including the first after the divider starts, and low
while the divider is stopped. A master outside can run its AXI4-Lite logic on
``clk`` with ``clk_div_phase`` as its enable.

``axi_aresetn`` is sampled for the divider and the forcing register by a
two-register synchronizer in the ``clk`` domain, placed beside its pin. A
single register there would have to take the pin 600 ps after the
``axi_clk`` edge and one ``clk`` cycle later. With 5% derates on both clock
paths, whose common part ends at the root, the routed top left that register
91 ps short of a window for setup and hold at the slow corner, so the first
stage is not timed. "Sampled" below means the output of the second stage,
two ``clk`` edges after the pin.

The forcing register is cleared, which forces the AXI outputs low, in every
cycle in which the divider is stopped. Otherwise it loads only at a ``clk``
edge that is also a rising edge of ``axi_clk``, and it then takes 1 when the
AXI domain's internal reset has ended and ``axi_aresetn`` is sampled high.
The outputs are therefore released at the first rising edge of ``axi_clk``
after the internal reset, and forced low again at the first rising edge
after ``axi_aresetn`` is sampled low. Because the register changes only at
those edges or while the divider is stopped, its path through the output
gates to the AXI4-Lite pins is timed over two ``clk`` cycles, like any
``axi_clk`` path. An assertion in the RTL checks that rule at every ``clk``
edge.

=====================
Scan and clock gating
=====================

Scan
----

All flops are scan flops. The chains are listed below. Slice s's chains
connect to top-level bits 12+4s to 15+4s, and no chain may hold more than
2,000 flops.

==========  ======  ======  ==================  ==========================
Level       Flops   Chains  Flops per chain     Scan ports
==========  ======  ======  ==================  ==========================
top         17,420  12      1,451 or 1,452      bits 0 to 11, south edge
each slice  5,510   4       1,377 or 1,378      own ports, west edge
==========  ======  ======  ==================  ==========================

A slice's ``scan_en``, ``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``
are on its west edge beside its other inputs, and the top's test pins are on
the south edge. In the ``shift`` mode ``scan_en`` is 1, ``test_mode`` is 1,
and ``clk`` runs at 10 ns. ``test_mode`` selects ``clk`` for the AXI domain,
forces every clock gate on through its SE pin and holds every SRAM's
``ce_in`` and ``we_in`` low, so shifting never writes a table.

``scan_en`` reaches every flop and clock gate of the die and is 0 in
functional use, so the ``func`` mode's constraints hold it at 0, and it is
timed in the ``shift`` mode at 10 ns. Chains are stitched by location after
the first global placement. The RTL ties ``scan_out`` to 0 until then.

Clock gating
------------

Clock gating serves the idle budget. Each slice has one root gate, an ICG
behind the ``mfw_clock_gate`` wrapper, whose enable comes from a register
beside it. That register is set one cycle ahead of the first header, table
operation or pass, and it stays set while a header is in the pipeline or the
pass buffer, a table operation is pending, or a queued header can be granted.
The gate is forced on during reset and while ``test_mode`` is high.

An ungated branch ahead of the root gate carries the credit input registers
and counters, the read side of the poison queues, the reset registers and the
edge-4 input stage, whose own enable is the pin's valid. No credit,
completion or reset is therefore lost while a slice is idle. Below the root
gate, storage and pipeline registers load only with their stage's valid, so
synthesis infers a gate per enable, and no enable drives more than 16 gates.
The top's ingress FIFOs, landing buffers and log load only with their own
enables in the same way.

=========
Floorplan
=========

The outline is derived from the cell counts of the synthesis of the frozen
RTL. The slice came out far below the plan's estimate and the top's logic
above it, as the table shows.

=========================  ===================  ==============================
Quantity                   Plan                 Measured at synthesis
=========================  ===================  ==============================
cells per slice (W = 8)    35,000               13,593, of which 5,510 flops
cells of the top's logic   30,000               41,299, of which 17,420 flops
SRAM macros                72 (9 per slice)     72
cells in all               about 310,000        about 150,000
=========================  ===================  ==============================

W is already at its largest value of 8, so the estimate for the design is
now about 13,600 cells a slice and 41,300 for the top's logic. Nothing was
added to the logic or taken from it to approach the plan's figures.

Slice
-----

The slice height is set by the segment SRAM (``fakeram7_256x32``), which is
8.36 um by 42.0 um with its pins on one 42 um edge, so it stands upright. With
ASAP7 rows of 0.27 um, a slice is at least 171 rows (46.17 um) tall, and it
is exactly that. The slice is a linear pipeline from west to east. The queues
and the arbiter lie at the west edge, and the segment SRAM stands at 14% of
the width, mirrored so that its pins face east toward the segment check and
the banks. The eight banks (``fakeram7_128x64``, 16.72 um by 21.6 um, pins on
a 21.6 um edge) stand in one row along the north edge from 18.5% to 97% of
the width, as four facing pairs. Bank 2p is mirrored with its pins east and
bank 2p + 1 faces it, and the channel between them (8.7 um wide) holds the
raw registers of their two lanes beside the pins. The pairs stand back to
back with only their keep-outs between them. The band south of the row, 23.8
um high, holds no memory, so M2 and M4 run the length of the slice beside M6.
Two rows of four banks left only M6 across each bank column, where global
routing overflowed (DR-27). The decoders, comparators, verdict, poison queues
and home-agent register lie in that band, the last three toward the east
edge.
Each macro has a keep-out of 1.08 um to the east and west and 0.54 um to the
north and south. The slice's core and die are one box, so slices stack
without margins.

The width follows from 60% starting utilization (standard cells and macros
over the core), with every flop counted as the scan flop it becomes:

* macros: 8.36 x 42.0 + 8 x 16.72 x 21.6 = 351 + 2,889 = 3,240.3 um²
* cells: 13,593 cells at synthesis, with scan flops = 2,929.1 um²
* core: (3,240.3 + 2,929.1) / 0.60 = 10,282.3 um²
* width: 10,282.3 / 46.17 = 222.70 um, rounded up to 516 x 0.432 = 222.912 um

The slice's die and core are therefore 222.912 um by 46.170 um (10,291.8
um²), at 59.9% after the rounding and 60.0% once the floorplan's timing
repair has sized the cells. Its input, credit, poison, table, status,
clock, reset and scan pins are on its west edge, and its home-agent pins on
its east edge south of the bank row, all on M4. No signal
pin lies in the south 6% of either edge. The slice routes up to M6. Its grid
has rails on M1 and M2 and straps on M5 and M6 at a 5.4 um pitch, and the M6
straps are its supply pins.

Top
---

The data flows from west to east, so the eight slices stand in one column
between the top's west band and a narrow east strip, slice 0 to the north.
The regions of the base outline are listed below.

=====================  =============================================  ===================
Region                 Contents                                       Size
=====================  =============================================  ===================
west band              ``fab_ingress``, ``addr_map``, ``xbar``,       60.048 um wide,
                       ``rsp_merge``, ``clk_rst``, clock and          full height
                       reset entry
north end of the band  ``regfile`` and ``vlog`` under the             60.048 um by 40 um
                       AXI4-Lite pins, the ``axi_aresetn``
                       synchronizer under its pin
slice column           eight slices, 5-row (1.35 um) channels         222.912 um wide
east strip             port buffers of the 800 home-agent pins        4.320 um wide
                       only
=====================  =============================================  ===================

The top's rows are cut at the column's west and east edges, so its cells
stand only in the band and the strip, and the margins and channels hold
none. The band and strip widths lie on a grid of 0.432 um, a whole number of
sites and of M5 tracks. Each slice starts on a multiple of 8 rows (2.16 um)
from the die's south edge, where its M4 pins meet the top's M4 tracks, so the
slice pitch is 176 rows and the channels are 5 rows. The die follows in rows
of 0.27 um:

* width: 60.048 (band) + 222.912 (slice) + 4.320 (strip) = 287.280 um
* height: 10 (north margin) + 8 x 171 (slices) + 7 x 5 (channels) + 24
  (south margin) = 1,437 rows = 387.99 um

The top's die and core are therefore 287.280 um by 387.99 um (111,462 um²),
with an aspect ratio (height over width) of 1.35. The top's own cells (41,299
with scan flops, 9,070 um² at the floorplan) stand in its rows, 24,646 um² in
the band and the strip, which they fill to 36.8%; over the die less the
slices, its margins and channels included, they fill 31%.

The top's logic is mostly storage (ingress FIFOs, landing buffers, log and
crossbar registers). The crossbar output registers, the landing buffers and
the credit and table registers of each slice stand at the band's east side
beside that slice's west edge. About half of the band's width is kept free of
cells for the crossbar's vertical wiring. In a global route of the placed
top, 2,400 of the band's nets cross the cut between slices 3 and 4, against
3,857 vertical tracks on M3, M5 and M7. The top routes signals up to M7, which runs vertically, so nothing of the top
crosses a slice horizontally. Its M7 straps cross the slices' M6 supply pins,
and its M9 straps above M8 are the block's supply pins, which the parent
feeds from its bumps (Power grid).
Plain channels between slices may be at most 12 um wide, and they carry no
signals of the top.

Two targets of the requirements are not met by this outline and stay open.

=====================================  ===================  ========
Quantity                               Target               Outline
=====================================  ===================  ========
aspect ratio, height over width        near-square (1.3)    1.35
top's own cells over its rows          60%                  36.8%
=====================================  ===================  ========

Three outlines were tried for the eight slices, and their best figures are
compared below. The second is the plan review's reading of a two-column
form (cases OL-1 to OL-4 of the design review), and the third is that form
placed and globally routed on trial slice views (run trial-2col, record
``runs/outline_trial.rst``).

=========================  ==========================  ==========================  ===================================
Attempt                    Outline                     Best figure                 Limit
=========================  ==========================  ==========================  ===================================
one column (base)          287.280 x 387.990 um,       routed and signed off;      slice height set by the segment
                           aspect 1.35, 111,462 um²    band cut 2,400 nets on      SRAM, eight slices stacked; own
                                                       3,857 tracks                cells 36.8% of rows
two columns, by reading    about 340 x 325 um,         near-square inside the      spine at most 52 um: middle cut
                           aspect 0.96, 110,700 um²    area goal                   81% of tracks; home-agent paths
                                                                                   about 332 ps against 323 ps
two columns, placed and    346.032 x 325.08 um,        spine cut 66.9% of free     west channels 79% to 95% of free
globally routed            aspect 0.94, 112,488 um²    tracks; own cells 61% of    tracks, 117,202 tracks of overflow;
                                                       rows                        west home-agent outputs -530.9 ps
=========================  ==========================  ==========================  ===================================

The two-column form would be near-square and fit the die-area goal, but its
west column must send both the fabric wires and its own home-agent wires
through channels of at most 12 um, which overflow, and its home-agent
outputs cannot reach the east edge in one cycle from a register inside the
slice. Only moving that register out of the slice would close them, which
changes the frozen RTL. The one-column outline therefore stays, and the
aspect ratio and the top's utilization stay open with the figures above.

Pins
----

Pins are placed by interface, as the table shows.

==========  ==========================================  ==================
Edge        Pins                                        Layers
==========  ==========================================  ==================
west        fabric ports 0 to 3 from north to south,    M4, M6
            ``clk`` and ``rst_n`` in the middle
north       AXI4-Lite, ``irq_violation``,               M5, M7
            ``clk_div_phase``, above the band
east        home-agent ports, slice s's pins beside     M4, M6
            slice s
south       ``scan_en``, ``test_mode``, then            M5, M7
            ``scan_in[c]`` and ``scan_out[c]`` for
            c = 0 to 43, from west to east, under the
            band
==========  ==========================================  ==================

No west or east pin lies in the south 6% of the base height (the lowest 87
rows), and the home-agent pins of slice s lie in the rows that slice s
covers in both outlines (see the refit below).

Refit
-----

The refit removes a strip of 6% of the height along the south edge from the
same netlist. West, north and east pins keep their coordinates in the
parent's frame, and the south pins keep their order. The strip is taken from
the slices, the channels and the south margin, and the refit keeps the
8-row grid with a slice pitch of 168 rows:

* height: 9 + 8 x 164 (slices) + 7 x 4 (channels) + 1 = 1,350 rows (364.5 um),
  94% of 1,437, a strip of 87 rows (6.05%)
* slices: 164 rows (44.28 um) each, 164/171 = 0.959 of the base height
* channels: 4 rows each, 0.8 of the base 5 rows
* margins: 9 rows north and 1 south, since the 87 rows are 8 x 7 from the
  slices, 7 x 1 from the channels and 24 from the south margin, and the
  slices stand one row higher than a 10-row north margin would put them, to
  keep the base outline's 8-row grid of pins and tracks

The refit slice is 0.959 of the base slice's height at the base width. It
lays out the base slice's routed netlist without its buffers, whose sized
cells take 3,045.6 um² beside the SRAMs' 3,240.3 um², so its starting
utilization is 63.7%, under the 64% allowed. The segment SRAM (42.0 um) and the row
of banks with its keep-outs still fit, and the band south of the row is 1.9
um lower. Every net from the logic west of the segment SRAM to the banks
crosses the SRAM on M6 or in the one channel south of it, and in that lower
band about 600 such nets left the router with shorts over the SRAM. The
refit therefore places the segment SRAM 5.6 um from the west edge (2.5% of
the width), so that only the port nets cross it. The north edge stays
where it is, so slice s's top edge moves from row 10 + 176s to row
9 + 168s below it. The rows that slice s covers in both outlines are the
163 - 8s rows below its base top edge, 107 rows (28.9 um) for slice 7, which
hold its 100 home-agent pins.

=======
Budgets
=======

The targets of the requirements are shared out as follows.

Stages
------

At 714 ps with 21 ps of setup uncertainty, each stage has 693 ps for the
launching register, its logic and wire, and setup. About 60 ps of that go to
clock-to-output and setup (an estimate at the slow corner), which leaves
about 630 ps for the logic and wire of each stage. The two stages at the pins
keep what the input or output delay leaves.

=======  ==============================================================  ======
Edges    Work                                                            Budget
=======  ==============================================================  ======
pin-1    pin buffer and wire after the 300 ps input delay                370 ps
1-2      FIFO head, address-map XOR fold, steering                       630 ps
2-3      round-robin arbiter, 4:1 mux, up to about 370 um of wire        630 ps
3-4      crossbar register to queue entry, split by the port budgets     630 ps
4-5      oldest-header select, credits, slot booking, SRAM address       630 ps
5-6      segment SRAM read, SEC-DED correct (26 bits), wire              630 ps
6-7      bucket and row arithmetic, row wire to the farthest bank        630 ps
7-8      bank access, data to the register beside the bank               630 ps
8-9      lane rotation, SEC-DED decode (57 bits)                         630 ps
9-10     24-bit base and limit compares, owner and access                630 ps
10-11    hit reduction over W lanes and the passes, reason priority      630 ps
11-12    verdict and header to the east-edge register                    630 ps
12-pin   wire and port buffer before the 370 ps output delay             280 ps
=======  ==============================================================  ======

Ports
-----

The top's port budgets come from the targets. Each input and output delay is
counted from the mean clock arrival at the registers.

=========================================  ===========  ======  ======
Ports                                      Clock        Input   Output
=========================================  ===========  ======  ======
``fab*``                                   ``clk``      300 ps  320 ps
``ha*``                                    ``clk``      360 ps  370 ps
``axi_*``, ``irq_violation``               ``axi_clk``  600 ps  600 ps
``clk_div_phase``, ``rst_n``, test pins    ``clk``      300 ps  320 ps
every port in the ``shift`` mode           10 ns        2.0 ns  2.0 ns
=========================================  ===========  ======  ======

``axi_aresetn`` is the exception among the ``axi_*`` ports. It is also read
in the ``clk`` domain through a two-register synchronizer, so it has no input
delay, and only its wire to the first stage is bounded, at 150 ps.

Every port between the top and a slice is registered on both sides, so the
slice's own budgets split each 693 ps cycle between the two levels. On the
west edge the top keeps 360 ps for its register, up to 350 um of repeated
wire (the table bus, ``rst_n`` from the pin reset register, and the landing
credits from ``rsp_merge``) and the skew left between the two trees. The
slice keeps 333 ps, enough for a queue write or a poison record that crosses
the slice. On the east edge the top adds only a port buffer and about 4 um of
wire, about 30 ps, which the slice's budget adds to the top's 360 and 370 ps.

=========================================  ======  ======
Slice ports                                Input   Output
=========================================  ======  ======
west edge                                  360 ps  360 ps
east edge (``ha_*``)                       390 ps  400 ps
every port in the ``shift`` mode           2.5 ns  2.5 ns
=========================================  ======  ======

The refit slice keeps these budgets except at its home-agent outputs, where
each port has its own output budget of 415 to 500 ps, taken from the flat
timing of the refit top, so that the top's part of each path keeps room.

Clocks
------

The insertion delay is shared between the levels. The top's tree reaches
each slice's clock pin in about 200 ps, and the slice's tree, root gate
included, adds about 300 ps. That leaves about 150 ps of the 650 ps limit as
margin. The top balances its registers to the same arrival, about
500 ps, so the registers on both sides of a slice boundary meet the 120 ps
skew limit. The divider register and the clock mux add about 100 ps to
``axi_clk``, within the 765 ps allowed for it. The divider's branch leaves the
``clk`` tree near its root, so that ``axi_clk`` registers arrive within the
skew limit of the ``clk`` registers that they exchange data with. The
transition limits, 75 ps on clock nets and 150 ps on data nets, are set in
the SDC of every mode.

=============================================  ==========  ==========
Clock quantity                                 Target      Estimate
=============================================  ==========  ==========
insertion delay, top tree to a slice pin                   200 ps
insertion delay, slice tree with root gate                 300 ps
insertion delay, ``clk`` registers             650 ps      500 ps
insertion delay, ``axi_clk`` registers         765 ps      600 ps
skew across the hierarchy                      120 ps
max transition, clock nets                     75 ps
max transition, data nets                      150 ps
=============================================  ==========  ==========

Power and cells
---------------

The SRAMs are the platform's abstract memory models, each with a single
Liberty view that serves every corner. Timing into and out of the banks and
the segment table, and every power figure that includes the SRAMs, is
therefore an estimate.

Static IR drop is limited to 3% per rail, and the drops of the two levels
add. The top takes 2%, because its grid carries the current of all eight
slices from the die's supply pins, and a slice takes 1% within its
46 um height. Power and drop count each SRAM at its model's 3.9 mW with
1.2 mW added, as the requirements ask, so 45.9 mW of a slice's power is in
its SRAMs. The other shares are listed below.

=========================================  ================  ==========================
Quantity                                   Target            Share
=========================================  ================  ==========================
static IR drop, top                        3% per rail       2%
static IR drop, slice                      3% per rail       1%
SLVT cells                                 at most 28%       each level
idle standard-cell power                   15% of full load  each database
throughput, checks per cycle (all slices)  8                 1 per slice
throughput                                 11.2 G checks/s   1.4 G per slice
=========================================  ================  ==========================

Synthesis uses LVT and RVT cells, and timing repair swaps to SLVT only where
slack needs it. The idle figure compares the testbench's idle run (tables
loaded, no traffic) with its sustained workload on both databases, and it
rests on the root and stage clock gates of section 13. The workload reports
the checked headers of all slices per cycle in steady state. The block's
idle figure counts the standard cells of the top and all eight slices, from
the two runs of the top's testbench on one database, with each level's own
share beside it.

Power grid
----------

At full load the block draws about 479 mW, 684 mA on each rail at 0.7 V,
and each slice about 57 mW (81 mA). The
slice's own grid has rails on M1 and M2 and straps on M5 and M6, the M6
straps being its supply pins, VSS and VDD in pairs 0.384 um apart and a
pair every 5.4 um. The top's grid carries the current from the bumps to
those pins, layer by layer as the table shows.

=====  ==========  =================  ================  ===========================================
Layer  Direction   Width              Pitch, each rail  Role
=====  ==========  =================  ================  ===========================================
M9     vertical    1.6 um             5.4 um            the top's supply pins, fed under the bumps
M8     horizontal  1.54 um            5.28 um           one ninth of the slice pitch, a quarter
                                                        pitch from the middle of each pin pair
M7     vertical    0.288 um           5.4 um            over each slice, with a pair on each edge
                                                        and one astride the middle
M7     vertical    0.544 um           10.8 um           over the band, strip and channels
M5/M6  both        0.12 / 0.288 um    5.4 um            under the top's own cells
=====  ==========  =================  ================  ===========================================

The feed points assume a bump lattice of 10 by 13 over the die (28.73 by
29.85 um apart), the rails alternating as on a checkerboard, 65 bumps for
each rail, about 10.5 mA each at full load. Each bump's 16 um pad lands on
the three M9 straps of its rail beneath it. Along an M9 strap the feed
points are then at most 30 um apart, and the strap array has a sheet
resistance of 0.401 x 5.4 / 1.6 = 1.35 ohm per square in each direction
with M8. Each crossing of an M7 strap with a slice pin carries a via array
of 4 by 4 cuts, 43 crossings for each of a slice's nine pins of each rail,
about 0.2 mA each on average.

Sign-off's static analysis models a slice by its pins and puts most of the
slice's current on the short shapes at both ends of each pin strap and a
share at its middle. Those nodes are therefore joined to M7 within 0.5 um,
and M8 passes within 1.1 um of every pin pair on average, so that the
current reaches M8 over short lengths of the thin layers.

===============
Protocol models
===============

The credit, ordering and pass rules are model-checked in two small Murphi
models that ``make model`` runs. ``model/murphi/messages.m`` holds the
messages between one fabric port, one slice and its home agents at the
smallest sizes at which two headers of a class meet: two request and one
writeback queue entries, one home-agent buffer per class, two request and one
writeback poison entries, one landing entry per class and one response
buffer. Its home agents either never stall or one of them stops returning
credits for good. It checks that each kind of credit is conserved, that a
probe has one flight, the order rules of section 10, that denied headers
leave, that writebacks drain, and deadlock. It leaves out the ingress FIFO,
so the wait of section 9.2 before the slice queue lies outside it.
``model/murphi/pipeline.m`` follows the slice pipeline cycle by cycle with
its slot booking, pass buffer, probes and table operations, and checks one
bank read per slot, one table version per header, the home-agent order and
the lone-header latencies of section 8.1.

Both models pass, with 6,754,320 states for ``messages.m`` and 4,986,306 for
``pipeline.m``. Five variants, each with one constant of a model changed,
fail as expected and keep their counterexamples. One of them, which demands
strict poison order, shows why a table write can change the order of
poisoned completions (section 10).
