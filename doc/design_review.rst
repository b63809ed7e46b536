##########################
Penzance-MFW design review
##########################

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below gives the failing case, its
severity, the fix now in the specification or the reason for none, and the
testbench run, model or script that covers it. Testbench runs are named by
their ``test=`` argument, and the Murphi models are run by ``make model``.
Rows DR-17 to DR-21 come from a second review of the plan, made after the
first fixes. Checks that need a layout are marked "not yet run", because no
layout exists yet, and no row has a run record yet.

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
     - ``test=idle``, ``test=credits``, ``test=resets``
   * - DR-02
     - Multi-bucket requests keep a writeback waiting up to 90 cycles, and
       denied requests behind a stalled response port fill a shared poison
       queue, so no writeback is granted.
     - serious
     - Writeback passes and the writeback queue rank above requests, each
       class has 8 poison entries, and ``rsp_merge`` serves writebacks first.
     - ``test=multibucket``, ``test=credits``, ``messages.m``
   * - DR-03
     - A bucket rewritten between two passes of one header lets the header be
       permitted by an entry that belongs to another segment.
     - serious
     - A table operation waits for an empty pipeline and pass buffer, and no
       new header is granted while it is pending.
     - ``pipeline.m``, ``test=tables``, ``test=multibucket``
   * - DR-04
     - A lone 2-bucket header recirculated from the east edge reaches the
       home agent at edge 17.
     - serious
     - Further passes enter at the bank stage, so k buckets take 11 + k
       edges.
     - ``test=multibucket`` (lone headers of 1, 2 and 3 buckets)
   * - DR-05
     - A core reset stops ``axi_clk``. Map writes during it are lost, and a
       table write just after it is overwritten by the clearing walk.
     - serious
     - The divider stops only while both resets are asserted, and core-domain
       accesses are held until the slices have cleared.
     - ``test=resets``, four-state reset simulation
   * - DR-06
     - Credit pulses sent just after ``rst_n`` rises are cleared by a late
       reset, and writebacks hang.
     - serious
     - Pulse registers have no reset, and with two reset stages every counter
       counts a pulse sampled at edge R+1.
     - ``test=resets``, ``test=credits``
   * - DR-07
     - Segment read, correction and a 190 um row wire need about 830 ps in
       one stage.
     - serious
     - The corrected entry is registered at edge 6 near the middle of the
       bank row, and the banks capture their rows at edge 7.
     - slice timing at the slow corner after placement, not yet run
   * - DR-08
     - The 42 um segment SRAM does not fit a 38 um slice.
     - serious
     - Slices are at least 171 rows (46.17 um) tall, 161 in the refit.
     - floorplan check in CI, not yet run
   * - DR-09
     - The middle of a 30 um west band must carry up to 1,500 wires across
       about 1,330 tracks.
     - serious
     - The band is 60 um wide, and about half of it stays free of cells.
     - top-level global route (overflow, congestion), not yet run
   * - DR-10
     - A 3-bucket header returns three queue credits, and a ninth header
       overruns its queue.
     - minor
     - Credits and the poison reservation belong to the first pass only.
     - ``test=multibucket``, ``test=credits``, ``messages.m``
   * - DR-11
     - One bank per lane wastes banks or macros for any W other than 8.
     - minor
     - Entry e lies in bank e mod 8 at row e div 8, and bucket b holds
       entries bW to bW+W-1.
     - reference model test for W = 2 to 8, macro count at first synthesis
       (not yet run)
   * - DR-12
     - A map change while a writeback is queued gives its line two homes.
     - minor
     - CTRL can be written only while the block is idle, else SLVERR.
     - ``test=addrmap``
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
     - The strip is taken from slices and channels alike, and the refit slice
       is at least 0.9375 of the base height.
     - utilization script on the refit layout, not yet run
   * - DR-15
     - The clock phase output held to the 600 ps AXI4-Lite budget leaves
       93 ps for its register and buffer.
     - minor
     - ``clk_div_phase`` is timed on ``clk`` with the general port budget.
     - sign-off port budgets in ``func``, not yet run
   * - DR-16
     - No room is left for the 800 home-agent port buffers, and a top
       register there would add a 13th edge.
     - minor
     - A 3 to 5 um east strip holds the buffers, and the ports are
       registered inside the slice only.
     - sign-off electrical check of the top, not yet run
   * - DR-17
     - A header that will be denied first waits for a home-agent credit, so a
       denial depends on a credit that permitted headers hold.
     - serious
     - Without a credit the class is served by probes. A permitted probed
       header stays queued, marked checked, and is checked again when it is
       granted with a credit.
     - ``test=credits``, ``messages.m``, ``pipeline.m``
   * - DR-18
     - A further pass and the next header need the range banks on the same
       edge.
     - serious
     - Bank read slots are booked. A pass takes the next free slot and blocks
       lower grants while it waits.
     - ``pipeline.m``, ``test=multibucket``
   * - DR-19
     - Segments of 4 to 16 buckets break the 14-edge limit.
     - serious
     - The bucket count holds 1 to 3, and 0 is denied with reason SEGMENT.
     - ``test=multibucket``, ``test=tables``
   * - DR-20
     - A reset of one domain during a table access hangs the bus or returns
       stale data.
     - serious
     - A core reset ends an accepted core-domain access with SLVERR. After an
       AXI reset, core-domain accesses wait until the earlier operation has
       finished in every slice, and its result is discarded.
     - ``test=resets``
   * - DR-21
     - The AXI4-Lite outputs are not reset while both resets are asserted
       and ``axi_clk`` is stopped.
     - serious
     - A ``clk``-domain register forces the AXI valid and ready outputs and
       ``irq_violation`` low until the AXI domain's internal reset has ended.
     - ``test=resets``, four-state reset simulation
