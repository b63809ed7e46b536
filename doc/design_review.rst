##########################
Penzance-MFW design review
##########################

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below gives the failing case, its
severity, the fix now in the specification or the reason for none, and the
run, model or script that covers it. Testbench runs are named by their
``test=`` argument, and the Murphi models are run by ``make model``. Rows
DR-17 to DR-21 come from a second review of the plan, made after the first
fixes, and rows DR-22 to DR-29 from the integration of both levels. Rows
DR-30 to DR-36 come from a review of three later changes to the plan: the
slice outputs and root gate taking the slice's reset port, response ports
that serve the two classes in turn, and a queue grant beside the last further
pass of a header.

All twelve testbench runs pass, in the two-state and the four-state
simulator, and both Murphi models pass. Both levels have been routed to GDS
and have had a whole sign-off run, and their records are kept in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - An idle slice's root clock gate closes, so home-agent credits, the
       poison drain and a reset that arrive below it are lost, and the slice
       hangs.
     - serious
     - Credit registers and counters, the poison queues' read side, the reset
       registers and the edge-4 input stage run ahead of the root gate. Every
       gate is forced on in reset and test mode.
     - ``test=idle``, ``test=credits``, ``test=resets``, pass
   * - DR-02
     - Multi-bucket requests keep a writeback waiting up to 90 cycles, and
       denied requests behind a stalled response port fill a shared poison
       queue, so no writeback is granted.
     - serious
     - Writeback passes and the writeback queue rank above requests, and
       each class has 8 poison entries.
     - ``test=credits``, ``messages.m``, pass
   * - DR-03
     - A bucket rewritten between two passes of one header lets the header be
       permitted by an entry that belongs to another segment.
     - serious
     - A table operation waits for an empty pipeline and pass buffer, and no
       new header is granted while it is pending.
     - ``test=multibucket``, ``test=random`` seeds 1 and 2, ``pipeline.m``,
       pass
   * - DR-04
     - A lone 2-bucket header recirculated from the east edge reaches the
       home agent at edge 17.
     - serious
     - Further passes enter at the bank stage, so k buckets take 11 + k
       edges.
     - ``test=multibucket`` (lone headers of 1, 2 and 3 buckets),
       ``pipeline.m``, pass
   * - DR-05
     - A core reset stops ``axi_clk``. Map writes during it are lost, and a
       table write just after it is overwritten by the clearing walk.
     - serious
     - The divider stops only while both resets are asserted, and core-domain
       accesses are held until the slices have cleared.
     - ``test=resets`` in both simulators, pass
   * - DR-06
     - Credit pulses sent just after ``rst_n`` rises are cleared by a late
       reset, and writebacks hang.
     - serious
     - Pulse registers have no reset, and with two reset stages every counter
       counts a pulse sampled at edge R+1.
     - ``test=resets``, ``test=credits``, pass
   * - DR-07
     - Segment read, correction and a 190 um row wire need about 830 ps in
       one stage.
     - serious
     - The corrected entry is registered at edge 6 near the middle of the
       banks, and the banks capture their rows at edge 7.
     - slice placement at the slow corner, +32.1 ps (an estimate on the
       typical-only SRAM model). Timing after the clock tree not yet run.
   * - DR-08
     - The 42 um segment SRAM does not fit a 38 um slice.
     - serious
     - Slices are 171 rows (46.17 um) tall, 164 in the refit.
     - floorplan check of the placed slice, pass. Refit not yet built.
   * - DR-09
     - The middle of a 30 um west band must carry up to 1,500 wires across
       about 1,330 tracks.
     - serious
     - The band is 60 um wide, and about half of it stays free of cells.
     - global route of the placed top, 2,400 nets against 3,857 tracks and no
       area beyond what detailed routing can fill. Routing not yet run.
   * - DR-10
     - A 3-bucket header returns three queue credits, and a ninth header
       overruns its queue.
     - minor
     - Credits and the poison reservation belong to the first pass only.
     - ``test=multibucket``, ``test=credits``, ``messages.m``, pass
   * - DR-11
     - One bank per lane wastes banks or macros for any W other than 8.
     - minor
     - Entry e lies in bank e mod 8 at row e div 8, and bucket b holds
       entries bW to bW+W-1.
     - reference model tests for W = 2 to 8, pass, and 9 macros per slice at
       synthesis
   * - DR-12
     - A map change while a writeback is queued gives its line two homes.
     - minor
     - CTRL can be written only while the block is idle, else SLVERR.
     - ``test=addrmap``, pass
   * - DR-13
     - Scan shift writes the SRAMs at random.
     - minor
     - ``test_mode`` holds every SRAM's enables low, and a reset is required
       after test mode.
     - scan shift simulation, not yet run
   * - DR-14
     - Channels kept at full width push the refit slices to 65%
       utilization.
     - minor
     - The strip is taken from slices, channels and the south margin, and
       the refit slice is 0.959 of the base height (62.6%).
     - utilization check on the refit layout, not yet run
   * - DR-15
     - The clock phase output held to the 600 ps AXI4-Lite budget leaves
       93 ps for its register and buffer.
     - minor
     - ``clk_div_phase`` is timed on ``clk`` with the general port budget.
     - early sign-off of the placed top, constraint checks pass. Port timing
       after the clock tree not yet run.
   * - DR-16
     - No room is left for the 800 home-agent port buffers, and a top
       register there would add a 13th edge.
     - minor
     - A 4.32 um east strip is fenced for the buffers alone, and the ports
       are registered inside the slice only.
     - top placement, +5.1 ps. Electrical sign-off not yet run.
   * - DR-17
     - A header that will be denied first waits for a home-agent credit, so a
       denial depends on a credit that permitted headers hold.
     - serious
     - Without a credit the class is served by probes. A permitted probed
       header stays queued, marked checked, and is checked again when it is
       granted with a credit. This holds from the slice queue on.
     - ``test=credits``, ``messages.m``, ``pipeline.m``, pass
   * - DR-18
     - A further pass and the next header need the range banks on the same
       edge.
     - serious
     - Bank read slots are booked. A pass takes the next free slot and blocks
       lower grants while it waits.
     - ``pipeline.m``, ``test=multibucket``, pass
   * - DR-19
     - Segments of 4 to 16 buckets break the 14-edge limit.
     - serious
     - The bucket count holds 1 to 3, and 0 is denied with reason SEGMENT.
     - ``test=multibucket``, ``test=tables``, pass
   * - DR-20
     - A reset of one domain during a table access hangs the bus or returns
       stale data.
     - serious
     - A core-domain access whose handshake completes by edge L+3 of a core
       reset ends with SLVERR, or with OKAY if it finished first, and a later
       one waits for STATUS.ready. After an AXI reset, core-domain accesses
       wait until the earlier operation has finished in every slice, and its
       result is discarded.
     - ``test=resets``, pass
   * - DR-21
     - The AXI4-Lite outputs are not reset while both resets are asserted
       and ``axi_clk`` is stopped.
     - serious
     - A ``clk``-domain register forces the AXI valid and ready outputs and
       ``irq_violation`` low until the AXI domain's internal reset has ended.
     - ``test=resets`` in both simulators, pass
   * - DR-22
     - The measured cell counts make the die 287.7 by 388.0 um (aspect
       1.35), and the top's own cells fill 31% of its rows.
     - serious
     - Open. A narrower band would crowd the crossbar's wiring and make the
       die taller still.
     - floorplan check of the placed top, both listed as open
   * - DR-23
     - ``scan_en`` timed at speed in the functional mode misses by 42 ps in
       the slice and 348 ps in the top, on a path that stays at 0 there.
     - minor
     - The functional constraints hold ``scan_en`` at 0, and the shift mode
       times it at 10 ns.
     - both placements, and the shift mode of both routed levels in
       sign-off and in the flat timing, pass
   * - DR-24
     - The range syndrome formed ahead of the raw bank register misses by
       30.7 ps.
     - serious
     - The raw register holds the whole codeword beside its bank, and the
       next stage forms the syndrome. The latency is unchanged.
     - slice placement, +32.1 ps, and ``test=ecc``, pass
   * - DR-25
     - A table write between two verdicts puts the poisoned completions of
       one class and segment out of order (found by the message model).
     - minor
     - The specification keeps that order only when no table write falls
       between the two verdicts.
     - ``messages.m``, pass, and its strict-order variant, failing as
       expected
   * - DR-26
     - The path from the AXI output-force register to the AXI outputs misses
       by 18 ps in one ``clk`` cycle.
     - serious
     - The register changes only at rising edges of ``axi_clk`` or while the
       divider is stopped, which an RTL assertion checks, and the path has
       two cycles.
     - top placement, the routed top's sign-off ``slack`` and
       ``test=resets``, pass
   * - DR-27
     - With the banks in two rows of four, only M6 crossed the slice over a
       bank column, where up to 1,047 nets met 493 tracks. Global routing
       overflowed at 42,993 gcell edges, and 256 of those nets were the read
       data of all eight banks going to the table read-back multiplexer.
     - serious
     - A range read loads its lane's raw register, and a chain from the last
       lane to lane 0 reads it back. The banks stand in one row along the
       north edge, with a memory-free band to the south.
     - slice global and detailed route, no overflow and no violation;
       ``test=tables``, pass
   * - DR-28
     - ``axi_aresetn`` sampled by one ``clk`` register 600 ps after an
       ``axi_clk`` edge misses setup by 36.6 ps and hold by 54.1 ps at the
       slow corner of the routed top, with both clock paths derated.
     - serious
     - A two-register synchronizer takes the pin, and its first stage is not
       timed. The outputs are forced low one ``axi_clk`` cycle later than
       before, from the fourth ``clk`` edge of the reset.
     - routed top, and ``test=resets`` with its bound moved to the fourth
       edge, pass
   * - DR-29
     - The top's gate-level runs, which simulate the slices as RTL, failed
       from random start states on the slices' own invariant assertions,
       before any reset had reached the gated registers.
     - minor
     - Each invariant block waits for three reset edges in a row, counted by
       a flag that starts at zero and feeds only the assertions. The netlist
       is unchanged.
     - gate-level bench of the top's synthesized netlist from seeds 1 to 3,
       pass
   * - DR-30
     - With the root gate enable held only by the slice's reset port, edge
       R+2, where the slice leaves reset and its table walk starts, depends
       on an enable computed by logic still in reset.
     - serious
     - The enable is held by either reset, the port's or the slice's own, so
       the gate is open from edge R to edge R+2.
     - ``test=resets`` (two-cycle resets of an idle block), pass
   * - DR-31
     - A level output below the root gate keeps its value through edge L+1
       of a core reset while the gate is closed, so the top could take a
       stale ``slice_ready`` after a two-cycle reset.
     - minor
     - None needed. ``slice_ready`` and ``slice_idle`` are registered on the
       ungated clock with the port's reset, and ``tbl_done`` and the valid
       outputs are one-cycle pulses.
     - ``test=resets``, pass
   * - DR-32
     - With the classes taking turns at a response port, a port that floods
       denied writebacks and requests through two response buffers frees a
       slice's writeback poison entries at half its rate, so a permitted
       writeback of another port waits longer for a poison entry, paced by
       request completions.
     - serious
     - Kept, because the response port and its credits are shared by both
       classes of a fabric port, and any bound on request completions gives
       them a share of a port that writebacks can fill. Inside a slice a
       writeback still never waits for a request's credit, queue slot or
       poison entry, and at the port a writeback completion follows at most
       one request completion. The specification states both.
     - ``test=credits`` (denied flood and writeback latency), pass
   * - DR-33
     - The message model still served writeback completions first.
     - minor
     - The model's response merge takes turns as the RTL does.
     - ``make model``, pass
   * - DR-34
     - Two 16-bucket headers would stop new grants for 30 cycles, not four.
     - minor
     - None needed. A segment has at most 3 buckets, because its count field
       has two bits and a count of 0 denies.
     - ``test=multibucket``, pass
   * - DR-35
     - A queue grant made beside every last further pass could keep a
       pending table operation waiting without bound.
     - minor
     - The grant beside the last pass is not made while a table operation is
       pending, and the specification says so.
     - ``test=random`` (table rewrites in flight) and ``test=multibucket``,
       pass
   * - DR-36
     - The rule that an access is accepted only at its handshake edge leaves
       open a handshake at the edge that first samples ``axi_aresetn`` low.
     - minor
     - That handshake counts as accepted, because the register file sees the
       reset only through its synchronizer, and the specification says so.
     - ``test=resets`` (accesses abandoned by an AXI reset), pass
