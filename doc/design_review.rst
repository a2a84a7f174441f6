Chuzhou-PBUF design review
==========================

Each row is a fault shown by a concrete failing case, with its fix and the tests or runs that show the fix works. R1
to R10 were found in the first plan, C1 to C5 in the plan as revised for them, and L1 to L14 in the plan as changed
for layout closure (lane boxes, tile 0's lanes in both strips, the SRAM clock wires, the scan re-stitch), E1 to E6
in the reset structure of release 1.1 (ECO 1), G1 to G9 in release 1.2, the 1.25 GHz grade (see `Release 1.2, the
1.25 GHz grade`_), V1 to V12 in release 1.3, the grade laid out for power, and F1 to F3, S1 to S4 and W1 to W12 in
release 1.4, the square derivative. P1 to P3 are hazards of the write,
read and deferral protocol for which the protocol model check fixed a rule. The fixes are part of Chuzhou-PBUF plan
and Chuzhou-PBUF interface.

Bench runs are named as in the testbench (for example ``findings``), and the cases T1 to T7, M4, M6 and M7 that
the ``findings`` run replays are those of Chuzhou-PBUF protocol model check (Cases for the testbench). Every bench
run also checks the handle and read latency and the read data of every cell, ``qm_free_ready`` on every link at
every edge, and that the outputs hold between clock edges. The RTL assertions are active in every run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A cell with no eligible bank in its group waited in a skid buffer. With banks 0 to 3 read every cycle, a port
       that kept drawing group 0 got its handle at a+5, past the 4-cycle limit.
     - high
     - No skid buffer. ``ing_ready`` is registered from a bank already reserved for the port, so every accepted
       cell is granted in its acceptance cycle and its handle leaves at exactly a+2.
     - ``block``, which blocks groups with reads, empty FIFOs and masked banks, and the latency check of every
       run. RTL assertion handle_latency.
   * - R2
     - A core reset in mid-packet cleared the header state, so the packet's next cell was taken as a header.
     - high
     - After a core reset a port drops the rest of a cut packet, up to its ``ing_last``, and counts the drops.
       Refined by C5.
     - ``reset_packet``, with core resets in mid-packet on every port, checking DROPS and the first handles
       after each reset.
   * - R3
     - A ring reset alone cleared the bank mask, while the core was said to keep its configuration.
     - high
     - The configuration lives in the ring domain. A ring reset alone enables every bank, and a core reset alone
       leaves the mask as it was.
     - ``ring_reset`` (ring reset alone with banks masked, in mid-traffic) and ``core_reset`` (core reset alone,
       mask read back and still applied).
   * - R4
     - Ingress groups of tiles 1 to 3 and tile 0's egress lanes would fill 87% of the M6 tracks over the keep-out,
       more than the router can use.
     - high
     - Tile 0's egress lanes run through the south strip on M4 and M6, and the keep-out has no straps below M7.
     - ``make check-layout`` (bus plan). Run place_d3 has 416 nets over the keep-out on M6 of 1,282 tracks, but
       some global-route guides of tile 0's lanes still leave the south strip at the keep-out column there, so
       the check does not pass yet.
   * - R5
     - The width stack closed with under 1 um of slack at depth 2, and at depth 1 the keep-out overlapped tile 0.
     - high
     - Tile channels of 22 um and positions derived from the outline, with at least 1 um between the keep-out
       and any tile. A narrow die narrows the ingress strip, and the script fails on a keep-out overlap.
     - ``make check-layout`` (floorplan at the floorplan and placement stages), on run place_d3 at
       ``DEFER_DEPTH`` 3.
   * - R6
     - Status bits in the ring domain missed one-cycle core events about 82% of the time.
     - medium
     - Status lives in the core domain and reaches the ring through a handshake with held data. Refined by C4.
     - ``ring``, with lane conflicts at random phases, each read back over the ring, and a conflict near a clear
       seen in exactly one of two snapshots.
   * - R7
     - A transfer completed at the edge where a core reset began, and the cell or row was lost.
     - medium
     - Replaced by C2. Ready is cleared by the synchronized reset one cycle before the rest of the core.
     - ``reset_edge``, with ``rst_n`` changed just before an edge while every valid is high. A cell and a row
       must be taken at edge R+2, and nothing after it.
   * - R8
     - A skid buffer's accept decision reached 400 enable muxes in the same cycle, about 960 ps at the slow
       corner.
     - medium
     - Removed with R1. The launch register loads the port register unconditionally.
     - Setup at the slow corner after placement, met at every endpoint in run place_d3. Routed setup passed
       sign-off in runs signoff_rel3 and signoff_rel4.
   * - R9
     - Each SRAM input needs 50 ps of hold, about 11,000 hold buffers not in the size estimate.
     - low
     - SRAM clock pins about 40 ps ahead of their tile's registers, and the remaining hold buffers added after the
       clock tree.
     - ``make check-clock`` (SRAM lead 40 +- 10 ps). Hold at the fast corner passed sign-off in runs
       signoff_rel3 and signoff_rel4 (release 1.0 at +2.54 ps in signoff_rel4).
   * - R10
     - Rows of cells that are never read (packets dropped by the queue manager) could never be offered again.
     - low
     - A row may be offered again once its handle has been returned and every read of its cell taken.
     - ``reuse``, with dropped packets whose rows are offered again at once, and ``findings`` (M7).
   * - C1
     - ``ing_ready`` for edge a was computed in cycle a-1 and ignored the grant of cycle a-1. With one free row in
       the only eligible bank of a group, the port owning the group in cycle a-1 took the row, and the next
       owner's cell was accepted with no bank and lost.
     - high
     - ``ing_ready`` for edge a is computed in cycle a-2 from a bank reserved for the owner of cycle a, counting
       the grant of cycle a-2 and the reservation for cycle a-1 as taken.
     - ``findings`` (T3 and T4), ``block`` with a single eligible bank per group holding one row, and the check
       in every run that the handles of one edge name distinct groups. RTL assertions reserved_for_take and
       row_for_take. ``make model``.
   * - C2
     - An asynchronous reset edge 200 ps before a clock edge changed ``ing_ready`` while the sender sampled it, and
       entered the D logic of synchronous-reset registers.
     - high
     - Assertion is synchronized as well as release. Ready registers are cleared first, the rest one cycle later,
       and the gates at the pins are removed.
     - ``reset_edge`` and ``core_reset``, with core resets at random phases checked against the timeline of
       Chuzhou-PBUF interface and reads taken at S+3. ``make xcheck``.
   * - C3
     - After a core reset alone, handles already returned read wrong data, and rows held in the FIFOs were lost
       for good.
     - high
     - A core reset voids every handle and every row. The queue manager sees the same reset, discards every handle
       and partial packet, and treats all 4,096 rows as free.
     - ``reset_packet``, which uses every one of the 4,096 rows again after the resets, and ``core_reset``.
   * - C4
     - A status read could not be answered in its ring slot, and a late answer collided with passing words.
     - medium
     - SNAPSHOT fills ring-domain snapshot registers, which READ answers in its own slot. STATUS carries busy, and
       snapshot commands while busy are refused in their answer.
     - ``ring`` (words in consecutive slots, snapshots while busy), ``core_reset`` (snapshots that meet a core
       reset) and ``ring_reset`` (a snapshot cut by a ring reset).
   * - C5
     - Every core reset outside a packet discarded the next complete packet on each port.
     - medium
     - A packet-open bit per port, updated by every accepted cell, kept through a core reset alone and cleared
       only when both resets are asserted. Drops happen only where it is set.
     - ``reset_packet``, with resets between packets (no drops), in mid-packet (drops up to ``ing_last``) and
       with both resets (no drops), each checked against DROPS.
   * - P1
     - With the queue bound one looser, a bank read at every edge took one cell more than its deferral queue
       holds, and the queue overflowed when that cell arrived.
     - high
     - An occupancy counter per bank replays the bank's arbitration exactly, and a bank is sure only while
       Q(c+3) + g + r < ``DEFER_DEPTH``. A full queue drains and takes an arriving write at the same edge.
     - ``findings`` (T1, at most 3 cells taken, and T6 and T7, where the bank goes on taking cells). RTL
       assertions occupancy_model and no_overflow. ``make model``.
   * - P2
     - A row came back while its cell X still waited in the deferral queue. Cell Y for the same row went straight
       to the SRAM, and the drain of X overwrote it one edge later.
     - high
     - The tile never writes an arriving cell to the SRAM while the bank's queue holds a cell, whatever the rows.
     - ``findings`` (T2, M4, M6), ``reuse`` (two writes to one row). ``make model``.
   * - P3
     - Two entries for one row waited together, and a read of the newer cell was given the older one.
     - high
     - The lookup takes the newest matching entry of the queue after edge t+2, and copies it at edge t+3.
     - ``findings`` (T5). ``make model``.
   * - L1
     - Lanes 1 and 2 leave tile 0's strips at the keep-out's edges, 4.6 um from their quarters' edges, so 129 wires
       cannot cross tile 1's west column inside their own quarter.
     - medium
     - The bus plan states the first hop's bands (about 9 um at the keep-out's edges, reaching into the next
       quarter) and their track counts. From tile 1 on each lane crosses in its quarter. The boxes of lanes 1 and 2
       are centred on the keep-out's edges, where an earlier placement had tile 0's lane 2 climb over the keep-out.
     - ``make check-layout`` (tile 0's guides stay in the strips), global route of run closure_c1 with no overflow
       there. The check does not judge the crossing band itself.
   * - L2
     - The bus plan's placed results still described the flat merge and its 2,236 egress repeaters.
     - low
     - Placed results rewritten from run closure_c2, with the reason the boxes avoid the cost of the old trial.
     - run closure_c2, ``make check-layout``
   * - L3
     - Every bank's read word must reach four lane boxes, up to 512 vertical wires at one height of a channel with
       about 1,400 vertical tracks, and tile 0's read words run 190 to 250 um to the strips with no rule.
     - medium
     - The bus plan gives the channel's vertical tracks and what crosses them. The read words are no bus: their
       timing is held by sign-off's slack check, and their routing by the router's overflow and markers.
     - sign-off slack and routing of run closure_c1
   * - L4
     - The repeater rule did not say how to round, whether merge gates count, or how a repeater shared by paths
       counts, and the text said the lanes need no repeater while the table planned four.
     - low
     - Rounded up, merge gates are no repeaters, a repeater counts once on each path through it. The table gives
       4 for tile 0's 230 um and says the merges leave nearly every path without one.
     - ``make check-layout`` (egress 6 repeaters, every path within its allowance)
   * - L5
     - The strip load was given as 35% of tracks where 258 wires take 15% of 1,700, and the north strip and tile
       0's east column beside it had no row in the track table (about 470 wires on 700 M6 tracks there).
     - low
     - Figures corrected, rows added.
     - global route of run closure_c1, no overflow at tile 0's east column
   * - L6
     - The lane boxes had no stated size, so a check could not derive them.
     - low
     - Density 0.4, the channel less its halo (18 um), about 8.9 um tall, with the heights of lanes 1 and 2.
     - ``make check-layout``
   * - L7
     - "Its unit's late reset register" could put one register in four places, and the counts did not say whether
       they include it.
     - low
     - Each station has its own late reset register, inside its place, and the counts leave it out.
     - ``make check-layout``
   * - L8
     - The SRAM lead's hold arithmetic left out the 8 ps hold uncertainty and the lead's tolerance, and gave no
       corner and no buffer-to-pin distance.
     - medium
     - The plan gives the lead at the slow corner on extracted wires, the buffer within about 30 um of the pin on
       M4 and M5, and the hold that is left (28 ps at a 30 ps lead), which hold repair pads and sign-off judges at
       every corner.
     - ``make check-clock``, sign-off hold at FF
   * - L9
     - After the re-stitch the chains' lengths and the shift-mode hold of their hops were unstated, and CI, which
       ends at placement, never sees the final chains.
     - medium
     - Chains 0 to 14 hold 1,049 or 1,050 flops, and the scan check shifts each at its own length through the final
       netlist. Shift-mode hold is a sign-off item at every corner. CI does not cover it, which the README lists.
     - ``make scan-sim`` on the final netlist, sign-off slack (hold/shift)
   * - L10
     - The short_reset run gave no pulse length, and the test_mode run no expected outcome.
     - low
     - Both stated in the run table (one ``clk`` edge, two ``ring_clk`` edges, and the outcome at R and S).
     - ``short_reset``, ``test_mode``
   * - L11
     - The flat merge's load was put on tile 3's east column as three tiles' lanes.
     - low
     - Three tiles' lanes (1,548 wires) crossed between tiles 2 and 3, and all four (2,064) would cross tile 3's
       east column.
     - none needed
   * - L12
     - The bus plan's floorplan figures were those of a 373.5 x 186.8 um die and 14.5 um gaps between stacked
       macros that no shipped depth has.
     - low
     - Figures of the shipped outline (365.0 x 182.8 um), macros 0.48 um apart, the top strip added.
     - ``make check-layout`` (check_floorplan)
   * - L13
     - ``clk`` was both near the middle of the south edge and below the keep-out, which ends 20 um short of it.
     - low
     - ``clk`` stands at the east end of the span below the keep-out, the point of it nearest the middle.
     - pin order of the hand-off views
   * - L14
     - Whether tile 0's lane registers in the strips count as the tile's for the SRAM lead was unstated, and a
       tile kept whole might keep OR gates with a constant input in tile 0.
     - low
     - They are tile 0's registers and are clocked with it. Tile 0's lanes leave its registers through inverters
       only, so no gate with a constant input is left.
     - ``make check-clock``, the lane-chain record (tile 0's loads are inverters)
   * - E1
     - A 1 ns ``ring_rst_n`` glitch that one ring edge samples, during a core reset in mid-packet, is a ring
       reset: BANK_MASK returns to 0 and the packet-open bits clear, so the rest of each cut packet is taken as a
       new packet. The 1.1 text had dropped the rule that ``ring_rst_n`` be free of glitches.
     - high
     - The glitch rule stays, because a glitch that one ring edge samples is a ring reset. The pulse table gives
       that outcome in full. Release 1.1 only removes the case where the core and the ring node disagree.
     - ``ring_glitch`` (four pulses that exactly one ring edge samples, each during a core reset in mid-packet)
   * - E2
     - A 15 ns ring reset followed 5 ns later by a core reset clears the packet-open bits in 1.1 although the pins
       never overlap, while pins low together for 8 ns never clear them. The text gave only a sufficient rule and
       said the core saw the ring reset "exactly when" the ring node did.
     - medium
     - The interface gives both bounds (cleared, kept, either) and says that a core reset meant to act alone
       begins at least 20 ns after a ring reset ends. The core sees the ring reset 1 to 3 core cycles after the
       ring node.
     - ``ring_core_overlap`` (both kept bounds at 5 ns and 20 ns, with drops counted)
   * - E3
     - Both resets asserted at 0 with ``rst_n`` released at 8 ns and ``ring_rst_n`` at 15 ns met every 1.0 rule,
       but in 1.1 no core edge sees both, so the packet-open bits keep their power-up values.
     - medium
     - The plan's Releases section, the interface and the integration notes state the changed reset contract,
       with ``ring_clk`` running while the resets meet.
     - none: the old sequence leaves the bits unknown, which the bench cannot drive usefully. Stated in the
       integration notes.
   * - E4
     - At a 17.7 ns power-up the core can accept its first cell at S+6 before its copy of BANK_MASK, which has no
       reset, holds the ring node's reset value.
     - low
     - At power-up ``rst_n`` stays low until at least 25 ns after ``ring_rst_n`` falls. The same gap was open in
       release 1.0.
     - every bench run's power-up
   * - E5
     - The overlap rule is not a necessary condition: a simultaneous release at 16.5 ns clears the bits at every
       phase, although the text said 17.7 ns must be held.
     - low
     - The rule is stated as sufficient, with about a cycle of ``clk`` to spare, and the table gives the kept
       bounds.
     - ``ring_core_overlap`` (at the stated minimum)
   * - E6
     - In ``test_mode`` the core's copy is the ``ring_rst_n`` pin through two ``clk`` flip-flops, so a ring pulse
       between ring edges still clears the bits and the functional overlap rule does not hold.
     - low
     - The pulse table and the overlap rule hold in the functional mode. The interface states the test-mode
       behaviour and asks the tester to keep both pins free of glitches.
     - none: scan shift holds both resets steady

Release 1.2, the 1.25 GHz grade
-------------------------------

G1 to G9 were found in the plan, budgets and interface of release 1.2 before the grade was laid out. Where a
finding rests on layout, its figures come from two runs of the grade to the clock tree stage, at the slow corner in
the functional mode on placement parasitics, with failing paths classed by ``make paths``. Run g25_baseline is
release 1.1's RTL at 0.8 ns with release 1.0's flow and no SLVT cells. In run g25_slvt repair may take SLVT cells.
The grade's routed runs and its sign-off are recorded in runs g25_port_clocks, g25_scan_restitch, g25_reset_gate
and signoff_rel5, and its release run in signoff_rel6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The ready branch runs from the allocator's sure bits to ``ing_ready``'s register on the west edge in one
       cycle and had no budget. For port 3 the wire is about 251 um, and with 8 logic levels before it and 4 after,
       the estimate was 619 of 642 ps, or about 785 ps when scaled on run place_d3. The plan also had the occupancy
       model take its write from the launch register in the west strip, which would put that wire inside the
       bank-choice loop.
     - high
     - The budgets at 0.8 ns have a row for the branch, 642 ps as for the grant. The launch register point was
       wrong about the RTL: the allocator keeps its own register of each grant (``launched``), loaded at the same
       edge as the launch register, so the loop stays in the north strip. The plan now says so. At the clock tree
       stage the branch fits without SLVT. In run g25_baseline the allocator's paths out of it (class grant, this
       branch among them) keep at least +54.7 ps, and branch paths that start at the banks-read register fall in
       class other, whose worst is the core reset fan-out at +10.2 ps. In run g25_slvt no path into the register
       has less than 60 ps. The allocator gets no placement bound.
     - ``make paths`` (classes grant and other) in runs g25_baseline and g25_slvt, and sign-off setup at every
       corner in run signoff_rel6 (worst +12.0 ps at SS, on a queue-manager input).
   * - G2
     - The lever clocks the ~716 input port registers about 20 ps ahead of the mean. Taken over the ~1,416 port
       registers, the mean moves by about 10 ps with them, so the inputs end only ~10 ps ahead. At FF that is
       about one hold buffer in four per input, not "most" of them.
     - medium
     - The port budgets count from the register nearest the mean arrival of every register of ``clk`` (about
       15,800), which the input registers move by about 1 ps, and ``make check-clock`` measures the port
       registers from the mean of all sinks too. So the halving does not apply. How much of the 30 ps window the
       inputs can use and how many buffers the lead saves at FF are measured on a trial tree. Until then the
       plan's "most" is unproven. The trial reached about 9 ps of lead at SS and 4 ps at FF, and its saving came on
       the global routes, where repair padded a third as many endpoints.
     - the lever's trial in the clock tree (run g25_port_clocks), with the registers' arrivals from the mean and
       the hold-buffer counts, and sign-off's clocks check (port registers within the window) in run signoff_rel6.
   * - G3
     - The SRAM input row (566 ps) counted the launch from the tile registers' clock. The deferral entries launch
       later from behind their clock gates, and the row compare of the pending-write lookup reaches ``wd_in``
       through the entry mux that the drain and the copy share. In run g25_baseline every failing endpoint was an
       SRAM input: 523 of them, worst -43.2 ps, TNS -7,306.9 ps. The worst path starts at a row tag of deferral
       entry 2 in tile 1, bank 0, clocked at 371.1 ps against the SRAM's 287.1 ps (early), and has 627 ps of
       logic with four repeaters. The read row register of tile 2, bank 2, which is not gated and is clocked
       67 ps after its SRAM, misses by 38.8 ps through the same compare.
     - medium
     - The plan's SRAM input row now counts from the launching register's own clock, and the gated entries get
       less by their lateness. SLVT cells on these paths (run g25_slvt) bring the class to +5.0 ps at the clock
       tree stage. The shared entry mux stays, and the paths through the match stay timed, although a match only
       selects while the SRAM reads.
     - ``make paths`` (class SRAM input) in runs g25_baseline and g25_slvt, and sign-off setup in run
       signoff_rel6.
   * - G4
     - The plan gave the SRAM hold twice and differently: an input path needs 50 + 8 - 30 = 28 ps in Clocks, and
       55 - 40 = 15 ps, covered by clock to output, in Timing budgets. With a derated 55 ps hold it is 33 ps at SS,
       and at FF, where the lead shrinks to about 18 ps, about 45 ps. SLVT shortens both the clock to output and the
       path.
     - low
     - One rule, in Clocks, which the budgets refer to. The timer takes the macro's 50 ps hold as it stands,
       because the constraints derate delays and not checks (the setup reports show the macro's 50 ps). An SRAM
       input path, counted from its launching clock pin with the clock to output, must take at least 50 + 8 ps
       less the SRAM's lead at the corner being checked, and hold repair pads what it lacks. At SS the lead is at
       least 30 ps. Release run signoff_rel5 missed it at one SRAM of tile 1 (25.0 ps); the grade's routed ECO now
       measures and mends the leads, and the lowest is 34.6 ps (run g25_sram_leads). The lead at FF is not stated,
       since ``make check-clock`` measures at SS only.
     - hold at FF after the clock tree: +2.49 ps with 2,245 hold buffers in run g25_slvt. Sign-off hold at every
       corner passed in run signoff_rel6 (worst +3.3 ps at FF, into tile 1 bank 0's SRAM, whose clock
       buffer the ECO moved; +6.1 ps in run signoff_rel5).
   * - G5
     - The power and IR analysis was taken to use the bench's activity at 0.888 ns, which would leave out about
       12 mW of the grade's logic power (about 19 mA) against an IR limit of 18.9 mV per rail.
     - none
     - The premise is wrong. Sign-off runs the bench with the period of the first clock in the grade's design
       description, 0.8 ns, and so does ``make 1g25-sim``, so the workload's activity, power and IR drop are taken
       at 0.8 ns. Only the Gb/s that the bench prints use its own 0.888 ns constant, and the grade's locked goals
       scale them by 0.888/0.8 (write_gbps_1g25 and read_gbps_1g25, at least 639.3 Gb/s). No change.
     - the grade's sign-off power (139.3 mW) and IR (1.39%) checks in run signoff_rel6.
   * - G6
     - The SLVT cap came with no count of the cells that need SLVT. The SRAM input and read paths and the stations
       were estimated at 16,000 to 18,000 cells, above the cap if it counted the 44,462 cells of synthesis, and
       ``make check-vt`` did not say what it counts.
     - medium
     - Measured instead. In run g25_slvt repair was allowed SLVT on up to 25% of the logic cells and met every
       endpoint at the clock tree stage with 3,331 SLVT cells of 55,405 (6.0%), after 2,893 of 52,329 (5.5%) at
       placement. ``make check-vt`` counts every placed standard cell, the flip-flops, clock gates, clock-tree and
       hold buffers included, and leaves out the SRAMs, fill and decap (class CORE SPACER), taps (CORE WELLTAP)
       and antenna cells. It prints the count of each threshold voltage, the total and the cells left out, and
       repair's own budget counts the same cells. The plan gives the measured share.
     - run g25_slvt (placement and clock tree). ``make check-vt`` on the final layout in run
       signoff_rel6: 6.9% of the standard cells.
   * - G7
     - The interface still gave ``clk`` at 1.125 GHz, throughput over cycles of 0.888 ns and at least 575.4 Gb/s,
       which at 1.25 GHz would allow 89.9% of full throughput. Its reset rules in ns carried no statement for the
       grade.
     - low
     - The interface has a release 1.2 note: ``clk`` at 0.8 ns, throughput counted over cycles of 0.8 ns and at
       least 639.3 Gb/s each way, as the grade's sign-off scales the bench's figure. That is stricter than the
       638.7 Gb/s to which 575.4 Gb/s scales. The reset rules in ns still hold, because only their terms counted
       in ``clk`` cycles get shorter: 2 cycles are 1.6 ns, within 1.78 ns, and 15 + 3 x 0.8 = 17.4 ns is within
       17.7 ns.
     - the grade's sign-off goals write_gbps_1g25 and read_gbps_1g25 on the workload run, 640.0 Gb/s each in
       run signoff_rel6.
   * - G8
     - No synchronizer MTBF was given at 0.8 ns. The first stage of each of the ~19 ``clk`` synchronizers of a
       slice gets about 678 ps to resolve instead of 766 ps, so with tau = 25 ps (a guess) the MTBF falls by
       e^(88/25) x 1.11, about 37 times.
     - low
     - Not computed. The kit's Liberty views carry no metastability data and the project has no other source for
       tau or T0, so no MTBF is stated and no tau is assumed. The scaling holds as an argument: the MTBF falls by
       e^(88 ps / tau) x 1.11 from its value at 0.888 ns, whatever that is. Open.
     - none
   * - G9
     - Small figures: 2 mW x 1.25/1.125 is 2.22 mW, not 2.23 mW. The SLVT leakage shares are taken against
       release 1.1's 125.1 mW. The budgets had no egress output row. The shift SDC was said to take 800 ps in
       place of 888, though shift runs at 10 ns. The OCV rule named only the data path, so a clock-path derate
       would take about 15 ps more from paths across the die.
     - low
     - The locked limits count each SRAM at 2.23 mW, 2.22 mW rounded up, which is the conservative side for IR
       drop, so the figure stays. The leakage shares stay against release 1.1's measured power, and the grade's
       own power comes from its sign-off power check. The budgets at 0.8 ns have an egress output row (318 ps).
       The 800 in the shift SDC is the one-period bound on the crossings and resets, and the plan says so. The
       constraints derate clock paths too (0.95 early and 1.05 late on every cell and net delay), and the timer
       gives back the shared part as clock reconvergence pessimism. The plan says that the unshared part is
       outside the budgets and inside the layout's slack.
     - the grade's sign-off IR check at 2.23 mW a macro, 1.39% in run signoff_rel6.

Release 1.3, the grade laid out for power
-----------------------------------------

V1 to V12 were found in the plan's section on release 1.3 (see `Release 1.3, the grade laid out for power`_),
with its patch and layout settings, after the first attempt (run lp_a1) had been laid out. The power figures are
the project's estimate with the workload's activity unless a row names sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - The lane gate's enable took ``|hit``, one of the four copies of each bank's select, while the lane mux reads
       all four. After power-up or scan shift the copies can differ. A reset of one edge then loads a word built
       from a copy that the enable did not see, and the next edge, with the selects cleared and ``own_loaded``
       low, keeps it: the lane's output carries a stale word that release 1.2 clears.
     - high
     - The enable is the OR of all 16 select bits of the lane (``selected``), which is exactly the condition for a
       non-zero word, and ``own_loaded`` registers the same OR. The assertion ``held_zero`` holds a lane whose gate
       is shut at zero.
     - ``make check-tile-gate``: release 1.3's tile against release 1.2's, 300,000 cycles with 1,900 resets (1,033
       of one edge) and 1,145 deposits of disagreeing select copies, no difference. ``make
       check-tile-gate-must-fail``: the first draft differs at cycle 401. Every run of the release 1.1 bench with
       the assertion.
   * - V2
     - Nothing compared release 1.3's RTL with release 1.2's. The equivalence check compares the netlist with the
       patched RTL, and the bench cannot reach disagreeing select copies.
     - high
     - The tile comparison of V1, in the level's own checks and in CI. A sequential proof of the tile with the
       equivalence checker (reset of one edge, test_mode 0) ended without an answer after 370 to 500 s in every
       form tried, and so did the same job on the first draft, so it is not a check of the project. The reset
       synchronizer was proved equal to release 1.2's, register by register, in a run outside make (2.5 s).
     - ``make check-tile-gate`` and its must-fail run. The tile proof is not claimed.
   * - V3
     - The four levers' estimates added up to 3.7 mW against the 3.84 mW that the goal needs, and run lp_a1, at
       136.17 mW, was not reported.
     - high
     - The plan reports every attempt (runs lp_a1 to lp_a6 and lp_p1 to lp_p3) and adds the levers that they
       showed were needed: hold repair of the missing ends only, a bounded clock tree and power-priced placement
       and repair.
     - the power check of sign-off on the released layout, run signoff_rel7.
   * - V4
     - The baseline came from sign-off's report and the attempts from the project's estimate, which reads 0.36 mW
       lower on the same layout.
     - medium
     - The plan gives release 1.2 on both, and compares attempts with release 1.2's estimate (138.98 mW).
     - ``make 1g25-lp-compare`` (release 1.2 by the estimate), run lp_baseline.
   * - V5
     - The lane gate's 1.3 mW was not derived. By the activity the gate opens in 43.5% of cycles, which gives about
       0.9 mW at the flops.
     - low
     - The plan derives it from the duty and the flops' clock-pin power, and gives lp_a1's measured 1.28 mW at the
       registers and 0.5 mW in the tree together.
     - run lp_a1.
   * - V6
     - The station flop's 1.42 mW was attributed to run lp_a1, whose flops were still SDFHx4, and the repeaters it
       costs were not given. The bus plan still named SDFHx4.
     - medium
     - The figure is stated as a session on lp_a1's layout with the flops swapped, and run lp_a2 gives the net
       effect: 1.56 mW at the registers, 0.69 mW back in logic. The bus plan has release 1.3's station flop and
       its placed repeater count.
     - ``make 1g25-lp-check-layout`` (bus plan on the level's placement), run lp_a2.
   * - V7
     - lp_a1 had 3,036 hold cells, 112 of them plain buffers, and the delay cells lay on the tightest input paths
       (``qm_free_row[23]`` at +13.66 ps, 92 ps of delay cells).
     - medium
     - The plain buffers come from the setup repair's own hold step and are counted with the rest. Hold repair
       pads only the missing ends (run lp_a3: 1,035; the release, run lp_p2: 1,063), and the routed ECO pads to the
       2 ps margin.
     - ``make check-hold-buffers`` (limit 3,210) on the released layout; sign-off's slack check at every corner.
   * - V8
     - Power recovery on the global routes had no baseline and no slew repair after it.
     - medium
     - A slew repair after recovery was tried (runs lp_a4 to lp_a6 and lp_p1) and left out again in the released
       flow, since it changed nothing that the routed ECO, which repairs slew and capacitance in every round, did
       not (lp_p1 against lp_p2).
     - the routed ECO's electrical report, sign-off's electrical check in run signoff_rel7.
   * - V9
     - The 16 ``own_loaded`` flops and 16 lane clock gates change the scan chains and the test patterns.
     - medium
     - The plan and the integration notes state it: 15,962 registers, new chain lengths, patterns to be generated
       again. The chip's floorplan and clocks do not change.
     - ``make scan-sim`` on the released netlist at its own chain lengths.
   * - V10
     - The AOI22 bypass gives X while ``test_mode`` is unknown, and without a consensus term could pulse if
       ``test_mode`` changed while both legs are high.
     - low
     - ``test_mode`` is static, as for release 1.2's gate, which had lost the same term at layout. The plan says why
       the bypass moved into the RTL.
     - ``make xcheck`` and ``make xcheck-netlist``, sign-off's crossings check.
   * - V11
     - 299 BUFx12f were called leaves, of which 267 are; the clock gates were in no row; 135.5 mW is 8.2% of the
       cells' power, not 8%.
     - low
     - Corrected in the plan.
     - none
   * - V12
     - No area, timing, SLVT or SRAM lead figures of the attempts, and nothing on the views.
     - low
     - The plan's results table and the integration notes' section on release 1.3.
     - ``make area-report``, ``make check-clock`` on the released layout.

Release 1.4, the square derivative
----------------------------------

F1 to F3 are findings on release 1.3 that release 1.4 fixes. S1 to S4 were found in the plan's section on the square
derivative before the level was built, and W1 to W12 in that section as written for layout, with the floorplan
candidates laid out (runs sq_candidate_a and sq_candidate_b). Figures are those of the released layout unless a row
names a run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - In every release the worst hold at FF is at an SRAM input, and release 1.3's leads at FF are stated, not
       held: tile 1 bank 1 leads by 16.0 ps against the scaled window of 24.0 +- 6.0 ps.
     - medium
     - See S4.
     - See S4.
   * - F2
     - Release 1.3's lane gate is compared with the ungated tile by random simulation only, because the equivalence
       checker's sequential proof gave no answer.
     - medium
     - The gated tile is proved equal to release 1.2's ungated tile by induction: first that a lane whose gate is
       shut holds zero, on the gated tile alone, then that both tiles keep every shared register, their lane
       outputs, occupancy and SRAM inputs equal under that property, with the SRAM's read data a free input shared
       by both sides and the kit's clock gate as its model.
     - ``make sq-check-tile-gate-proof``: the held-zero property for tiles 0 to 3 (k-induction, depth 4) and the
       tiles' equality for group 0 (depth 2, 210 s), and ``make sq-check-tile-gate-proof-all`` for each of the
       four groups (about 195 s a group), as ``make signoff`` runs it; ``make sq-check-tile-gate-proof-must-fail``: the first draft
       breaks the held-zero step at its first step and differs at its lane outputs at the second rising edge
       (run tile_gate_proof).
   * - F3
     - Release 1.3's core reset synchronizer keeps a late register and its AOI22, whose output only the RTL's
       assertions read.
     - low
     - ``pbuf_reset_sync`` builds its late output only where ``LATE_OUTPUT`` is set; the ring's synchronizer keeps
       it. The assertions read the units' late reset as ``reset_synced`` one edge back, or the early reset in test
       mode.
     - the release 1.1 bench, all twelve runs with the assertions (``make sq-sim``); 15,961 registers against
       15,962; sign-off's equivalence and crossings checks.
   * - S1
     - Tile channels of 18 um lose every row: less a 2 um halo on each side, 14.0 um remain, and the longest row of
       whole sites (13.986 um) falls under the 14 um minimum. A channel boxed in by macros, the keep-out and the die
       edge cannot spill.
     - high
     - Each channel's width comes from its tile's cell area, counted with scan flops, at the placement density of
       0.56 after the halos: 20.628 and 21.114 um, rows of 16.6 to 17.1 um filled to 56.1%. A narrower width is
       raised to a row of 14 um.
     - the floorplan stage's channel report, which fails on a channel without rows; ``make sq-check-floorplan``
       and its must-fail copy with a channel's rows removed; the placed density in runs sq_candidate_a and
       sq_candidate_b (boxed channels 38% and 44% full at the end).
   * - S2
     - The east tiles' ingress groups and the west tiles' egress lanes were sent over the keep-out on M6 and M7, but
       M7 runs north and south. About 1,480 nets would cross the keep-out on M6, 116% of its tracks.
     - high
     - The keep-out's M6 carries the east tiles' ingress groups and the control wires. The bus plan gives the
       keep-out 700 nets and each macro crossing 680 nets on M6.
     - global route of both candidates without overflow; ``make sq-check-bus-plan``: 455 nets over the keep-out,
       527 and 535 over the busiest macro of each row (candidate B at placement); its must-fail copy with one
       more net over the south row at its budget.
   * - S3
     - Turned (R90) macros put all 267 signal pins on one M4 track, 0.288 um apart, and their rails along the M5
       straps.
     - medium
     - The macros stay upright; the candidates vary the tile order.
     - ``make sq-check-floorplan`` fails on a macro other than R0, MY, MX or R180, and on its must-fail copy with a
       macro turned R90.
   * - S4
     - No FF window was given for the SRAM leads. The SS window at FF is impossible (FF/SS insertion ratio 0.6),
       and release 1.3 fails the scaled window after its routed ECO mended the SS lead.
     - medium
     - The FF window is 24 +- 6 ps, derived from the SRAM's input hold at FF. The clock tree stage and the routed
       ECO measure both leads and move an SRAM's buffer to the tree net and size that come nearest both windows.
     - ``make check-clock`` holds both windows for the level, and ``make sq-check-clock-must-fail`` fails on a copy
       with an SRAM clocked through a delay cell; sign-off's hold at FF on every SRAM input.
   * - W1
     - The plan had each tile's lane registers in its channels and the lane chain merging tile by tile, but the
       placed design puts the lane registers and merge gates of all four tiles in the east band beside the keep-out,
       and the long wire is the read stage from each tile's SRAMs (143 um for tile 0 bank 0).
     - high
     - The plan and the bus plan describe the arrangement as built and budget it: the read words cross the keep-out
       and the macro rows on M6 within the track budgets, and the read stage has 129 ps of slack at SS or more.
     - ``make sq-check-bus-plan``: lane registers and merge gates in the east band, the read-word hop by tile with
       its repeaters, and its must-fail copy with a lane register moved into its tile's channel.
   * - W2
     - The egress check measured straight distances and compared merge gates by name only.
     - medium
     - The check places the merge gates too and reports each path's length cell to cell.
     - as W1.
   * - W3
     - The flow's final report read -0.06 ps of hold at FF on ``qm_rd_row[31]``, where the routed ECO had read
       +4.69 ps.
     - high
     - The two readings use different extractions. Sign-off's slack check reads +2.89 ps of hold at FF on the
       released layout, which is what counts.
     - sign-off's slack check in the release run.
   * - W4
     - The FF window's derivation assumed register-to-pin paths of 15 to 25 ps at FF, where the scan flops' clock to
       output alone is 28.8 ps, and claimed that 18 ps would exceed the hold-buffer cap.
     - medium
     - Derived again from the layout: no SRAM input needs a hold cell at leads of 19.8 to 28.5 ps, and the first
       would need one below 8.9 ps, so the lower edge of 18 ps keeps 9 ps above it.
     - ``make check-hold-buffers``: no hold cell at an SRAM input; the SRAM inputs' hold slack at FF.
   * - W5
     - No power budget: the SRAMs take about 83 mW at the workload, leaving about 42 mW of the 125.1 mW goal to the
       standard cells, and the longer wires were not estimated.
     - medium
     - The plan gives the split and the estimate of the released layout.
     - ``make power-estimate`` on the final layout and sign-off's power check.
   * - W6
     - Nothing said how the chip must space the square slices: the die (258.282 um) is not a multiple of the 21.6 um
       strap pitch.
     - medium
     - The integration notes give a slice pitch of 259.2 um or another multiple of 21.6 um, and the strap table.
     - the abstract's strap check (``make check-lef``) and the floorplan check's strap rule.
   * - W7
     - The plan's gap widths were candidate A's, and it placed north pins over the macros where the chosen
       floorplan's 36.7 um north gap holds all 380.
     - low
     - Corrected.
     - ``make sq-check-pin-plan`` on the abstract.
   * - W8
     - The request fan-out's repeater allowance is marginal: candidate A failed it with four repeaters on four
       paths of 28 to 33 um, and a second placement of B could too.
     - medium
     - The allowance stays at two levels, as in the 2:1 plan, and the released layout meets it. A layout that
       misses it fails the check.
     - ``make sq-check-bus-plan`` on the released layout.
   * - W9
     - Hop lengths in the bus plan's text did not match the placed design (read input registers, handle hop,
       groups 0 and 1).
     - low
     - The text gives the measured ranges.
     - ``make sq-check-bus-plan``'s hop lines.
   * - W10
     - The floorplan did not hold the keep-out's clearance from the macro rows, and a setting was never read.
     - low
     - The floorplan stage fails on a keep-out within 1 um of a row (1.84 and 1.86 um now), and the setting is
       gone.
     - the floorplan stage's log.
   * - W11
     - The plan called the tree held to 40 ps of skew, where all its sinks span 61 ps. The worst setup path runs from
       ``qm_free_valid[2]`` through a hold delay cell into an allocator register clocked about 60 ps early.
     - low
     - The plan gives 40 ps as the builder's limit and the measured span. The early register takes a free row as
       well as its valid, so the clock tree stage moved it with the rows. Its path is the block's worst and meets
       setup; it is left as it is and listed.
     - ``make clock-tree-report``; sign-off's slack check.
   * - W12
     - The plan cited run records that did not exist, and gave release 1.0's area as 66,718 um2.
     - low
     - Run records sq_candidate_a and sq_candidate_b; the area as built is 66,716 um2.
     - none

Release 1.5, the half-width memory derivative
---------------------------------------------

M1 to M4 were found in the plan's section on the half-width derivative and in the first draft of its limits before
the section was filed. N1 to N6 were found in the section as written for layout, before the candidates were laid
out, and E1 to E5 are findings on the project that release 1.5 fixes. Figures are those of the released layout
unless a row names a run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - Candidate A abutted a bank's two halves: the upper half's ``rd_out[0]`` and its lowest supply bar then stand
       0.048 um from the lower half's M4 obstruction and top bar, under the 0.072 um spacing, so 16 read bits could
       not be reached.
     - high
     - Halves never abut; they stand 0.48 um apart, as release 1.1's stacked macros do.
     - ``make check-layout`` (the floorplan check's gap rule: every gap 0.48 um, no overlap), on the floorplan and
       placed designs, and its must-fail copies with a half moved or overlapping (run m64_candidate_a); the router's
       count of violations on the routed layout.
   * - M2
     - The first draft of the limits took each half at 1 mW, half the bank's 2 mW, where each half is a bank macro
       accessed on every access and its view gives it a full-width macro's power: the IR check would have seen 16.8
       mW a column where the requirement gives 20.8 mW.
     - medium
     - ``macro_mw.fakeram_256x64 = 2.0`` in the locked limits, and the plan says why.
     - sign-off's IR check with each half at 2 mW (the release run); ``make power-estimate`` counts 32 halves at the
       limits' 2 mW.
   * - M3
     - The plan called the derivative a drop-in, while 16 more macros raise the slice's power by about two thirds and
       the top's drop over each slice with it.
     - medium
     - A drop-in at the footprint, pins and timing only. The integration notes state the slice's power and supply
       current, and that the chip must check its grid at that current.
     - the integration notes' table, from sign-off's power figure of the release run.
   * - M4
     - The plan gave the core height as 182.8 um, the die's: four halves then seemed to leave 14.8 um, where the
       178.47 um core leaves about 9 um.
     - low
     - Corrected: four halves and three gaps take 169.44 um from the south core edge, 9.03 um of rows above.
     - the floorplan stage's report of the rows that each column and channel keeps.
   * - N1
     - In candidate A a shared buffer between two pins 42.48 um apart drives about 21 um to each; the clock tree
       stage's trim moved it toward its tree net, along the pin axis in the channel, and judged the mean of the two
       halves, so a 15 um move would have split their leads by about 16 ps, one of them under the FF window.
     - high
     - First, the trim moved a shared buffer only along the line halfway between its pins. On the routed layout the
       halves still split by up to 6.8 ps, where the router took one wire through the data pins' access vias, and two
       halves fell out of the SS window (run m64_shared_clock). Each half now has its own buffer at its pin, both
       buffers of a bank on one tree net, chosen and moved together for the worse half.
     - ``make check-clock`` on all 32 pins at SS and FF, with the rule that a bank's two buffers hang on one tree
       net; ``make m64-check-clock-must-fail``.
   * - N2
     - The wire after the SRAM's buffer does not scale with the corner as the tree does, so the SS and FF windows
       hold together only for SS leads of about 37 to 50 ps in A.
     - medium
     - The plan states the joint range; the clock tree stage and the routed ECO judge each choice against both
       windows.
     - ``make check-clock`` at both corners.
   * - N3
     - The plan expected under 3% of IR drop without deriving it: doubling the SRAM current can at most double
       release 1.1's 1.49%, to 2.98%, if its worst node owes it all to the SRAMs.
     - medium
     - The plan gives the bound and names a denser macro strap as the lever held in reserve; sign-off's figure by
       rail decides.
     - sign-off's IR check in the release run.
   * - N4
     - The plan's bus claim for candidate B said the halves move 22 um across their channel, where banks move up to
       85 um within their tile and about a dozen nets of each bank cross the channel.
     - low
     - Corrected, with the north strip's new height (171.6 to 180.6 um, 188 M4 tracks).
     - ``make check-layout`` on both candidates (run m64_candidate_b misses the request hop).
   * - N5
     - The plan blamed the flow's final hold figure on one SPEF for all corners, where the kit's rules hold one
       extraction model.
     - low
     - The cause is the port budgets' reference register, chosen before extraction in the final stage; it now reads
       the constraints again on its extracted wires.
     - the release record's two readings of hold on the worst endpoints of each corner.
   * - N6
     - The plan said the half's views give it 99% of a full-width macro's power (they are equal apart from name and
       area), that a half's lowest supply bar lies 0.048 um above its edge (it lies on it), and that no SRAM input
       needs a hold cell as in release 1.4 (release 1.1 needed 27 in this floorplan).
     - low
     - Corrected.
     - ``make check-hold-buffers``: hold cells at SRAM inputs on the released layout.
   * - E1
     - The README had grown to 40,381 characters, the comparisons between releases and their narrative among them.
     - low
     - The README keeps the design, a picture, the targets by release, what is closed and open, building and testing,
       the releases and a pointer to ``tools/``; the rest is in Release history and comparisons.
     - the README's length.
   * - E2
     - Release 1.4's flow read -0.06 ps of hold at FF on ``qm_rd_row[31]`` in its final report, where its routed
       ECO read +4.69 ps and sign-off +2.89 ps.
     - medium
     - See N5.
     - See N5.
   * - E3
     - The floorplan and bus plan checks were copied for the square derivative (1,109 lines beside 663, and 1,019
       beside 633).
     - low
     - The new level shares release 1.1's outline and reuses release 1.1's checks, generalized to the halves, with no
       copy; the earlier levels' check logs are unchanged byte for byte.
     - ``make check-layout`` and ``check-layout-final`` on releases 1.0 to 1.3 before and after the change; the
       same on the new level.
   * - E4
     - The lane gate's proof of the tiles' equality ran for group 0 in make; groups 1 to 3 had run once outside it.
     - low
     - ``make sq-check-tile-gate-proof-all`` proves each of the four groups, and ``make signoff`` runs it; CI keeps
       group 0.
     - ``make sq-check-tile-gate-proof-all``: four proofs by k-induction, about 195 s each.
   * - E5
     - The project's own hand-written test input (the lane gate's first draft) stood among the level's sources.
     - low
     - It stands in ``tests/cases/`` with the make rules that read it, listed in the folder's README.
     - ``make check-tile-gate-must-fail`` and ``make sq-check-tile-gate-proof-must-fail`` read it and fail as they
       should.

Release 1.6, functional ECO 2
-----------------------------

D1 to D5 were found in the first draft of the plan for ECO 2 and fixed in it before any work. P1 to P12 were found
by a fresh reviewer in the plan's section on release 1.6 (see `Release 1.6, functional ECO 2`_ in the plan) and in
the first layout of the ECO, P13 to P15 by the pre-check sign-offs and the clock sink comparison of later layouts,
and H1 to H4 are findings on earlier releases that release 1.6 fixes or states.
Figures are those of the released layout unless a row names a run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Spare flops with tied inputs break full scan: a spare scan flop whose scan enable is tied fails the floorplan
       check (a scan flop on no chain, an enable not from ``scan_en``), and a plain spare flop can never join a
       chain.
     - high
     - Spare flops are SDFHx1 with D tied low, SE on the scan enable network and SI and QN on a chain, and are listed
       under the [frozen] except with the new flops.
     - ``make check-spares`` (flops' clock, enable and chain) and its must-fail copies; ``make eco2-check-layout``
       (every scan flop on a chain, every enable from ``scan_en``); the scan shift simulation through all 16 chains;
       sign-off's [frozen] check.
   * - D2
     - A new flop on the nearest tree net can load a net that feeds an SRAM clock buffer, whose lead lay 0.3 ps
       inside the window, and a push flag on a gated leaf would miss pushes.
     - high
     - New and spare flops hang only on ungated leaves that clock flops alone, at most 3 on a ``clk`` leaf; the
       routed rounds mend the SRAM leads by buffer size and repair hold at every end that misses.
     - ``make eco2-clock-sinks`` (every sink's arrival before and after, the 16 SRAM leads among them);
       ``make check-clock`` (all 16 leads in 40 +- 10 ps at SS); sign-off's slack and clocks checks.
   * - D3
     - Stitching new flops at the nearest hops puts the status unit's 71 flops on one or two chains.
     - medium
     - Each new flop goes into a shortest chain; the core chains end at 1,056 or 1,057 flops.
     - ``eco2.log`` (chain lengths before and after); ``make eco2-check-layout``; the scan shift simulation.
   * - D4
     - The router moves neighbouring wires, so a nets-rerouted goal from an estimate would fail.
     - medium
     - The goal is set from the trial route of the ECO (1,932 nets), with 9% above it.
     - sign-off's goals check on ``nets_rerouted``.
   * - D5
     - Stations for the push flags would need the bus plan's check, which reads guides that a routed database lacks.
     - medium
     - No stations: each tile's flag register runs straight to the status unit's sum register.
     - sign-off's slack check on the flag wires; the bus plan is unchanged.
   * - P1
     - ECO 1's rule takes its start from ``PNR_DIR``, which the first draft of ECO 2's check variables set to ECO 2's
       own folder: building ECO 2's views rebuilt ECO 1 from ECO 2's layout (seen once, and rebuilt).
     - high
     - ECO 2's check variables no longer name ``PNR_DIR`` or ``FLOW_SETTINGS``; its equivalence rules name their own
       synthesis folder, since the first draft also resynthesized release 1.0's folder from the changed RTL.
     - releases 1.0 and 1.1 rebuilt to their GDS hashes after ECO 2's checks (the release run).
   * - P2
     - The [frozen] table kept placement and the clock tree with no except list and no goals.
     - high
     - The except list names the new flops, the spares, the SRAM clock buffer that the rounds resize and the 99
       swept gates; five goals from the plan's estimate and the trial route.
     - sign-off's frozen and goals checks.
   * - P3
     - Stitching put new flops between a synchronizer's first and second stages (``acknowledge_sync`` and
       ``bank_mask_sync.chain[10]``).
     - high
     - A member right after a first stage is never the place of an insertion.
     - ``make eco2-check-layout`` (the floorplan check's synchronizer rule) on the final layout.
   * - P4
     - The first layout added 121 hold buffers, 82 on scan hops, since most new flops were stitched beside a flop
       on another leaf.
     - medium
     - A new flop goes ahead of the chain member that costs its two hops least in hold, from the start's clock
       arrivals, and hangs on a nearby leaf.
     - ``make check-hold-buffers`` (at most 3,310, release 1.1's 3,210 and 100) and the count of new hold buffers
       at SRAM inputs in the run record.
   * - P5
     - No hold margin was applied, while release 1.5 showed sign-off 1.7 to 4.3 ps under the flow at FF.
     - medium
     - The rounds extract with sign-off's via resistances, which leaves 0.07 ps at FF and 0.11 ps at SS between the
       timers (run m64_hold_gap), and keep 0.2 ps of hold margin.
     - sign-off's hold at every corner (the release run).
   * - P6
     - Tile 1 bank 3's lead reads 49.7 ps, 0.3 ps inside the window, which release 1.1 left at 49.0 ps and the mend
       by size could not move.
     - medium
     - Stated; the lead is inside the window by sign-off's own extraction and the project's check.
     - ``make check-clock``.
   * - P7
     - Repair resized 461 cells on unchanged SRAM data paths of tile 1, which read -28.7 ps at the first round: the
       patch's cells stood at the mean of all their neighbours, and tile 3's flag cone was placed in tile 1's
       channel on tile 1's nets.
     - medium
     - A new register starts at the centre of its own unit and a cone cell beside the start's cells that drive it,
       so the wires added to the start's nets stay short.
     - sign-off's cells_resized figure against the estimate of 300.
   * - P8
     - The power goal (0.42 mW over release 1.1) had no estimate.
     - medium
     - The plan gives one (about 0.3 mW for the new flops, the spares' leakage and the repair and hold buffers).
     - sign-off's ``cell_power_mw`` goal (at most 42.08 mW).
   * - P9
     - The patch compared register inputs only, and ignored removed registers.
     - low
     - ``eco/cones.py`` also proves every SRAM input and output port unchanged by a miter, and stops on a removed
       register.
     - the patch stage's log (2,993 SRAM inputs and ports proved unchanged); ``make eco2-equiv-patch``.
   * - P10
     - CI had no ECO 2 step, and the plan's verification named no mutants or four-state run.
     - medium
     - CI runs the level's lock, design and bench checks, the equivalence of the changed RTL's netlist and the
       counter's proof; the plan's verification names sign-off's mutants and the four-state netlist run.
     - CI's summary; sign-off's mutants check; ``make xcheck-netlist`` on the level.
   * - P11
     - The bench read DEFERRALS no earlier than two ring cycles after a ring reset, and never deferred the first cell
       accepted after a core reset.
     - low
     - The ``deferrals`` test reads 0x13 in the first word taken after a ring reset, and hammers a tile's banks
       through a core reset's release so that the first cell accepted after it is deferred and counted exactly.
     - ``make eco2-sim``; three RTL mutants that only these checks catch (the run record).
   * - P12
     - The tile flags were placed outside their tiles (tile 3's in tile 1's channel).
     - low
     - See P7: each flag starts at its tile's centre.
     - the patch's placement report (``reports/eco2_new_cells.txt``).
   * - P13
     - The patch's moved flops were legalized together, and where no site was free beside the chosen leaf's sink the
       legalizer put them up to 188 um away: ``u_status.snapshot_data[72]`` took 182.6 ps of clock slew at TT and
       its leaf's 30 sinks came 17 ps later (a pre-check sign-off and ``make eco2-clock-sinks``).
     - high
     - A moved flop is legalized at once, and one that lands more than 10 um from its leaf's sinks hangs on the
       nearest leaf to where it stands.
     - sign-off's clocks check (slew at TT); ``make eco2-clock-sinks``; the patch's log names each flop hung again.
   * - P14
     - At a hold margin of 0.2 ps the rounds added one hold cell at an SRAM input (tile 2 bank 0, ``wd_in[92]``),
       28 against release 1.1's 27.
     - medium
     - The rounds keep the nets into the SRAMs untouched while they repair hold.
     - ``make check-hold-buffers`` with the SRAM limit of 27 and its must-fail copy.
   * - P15
     - A start flop moved 0.108 um although the rounds lock the start's cells: the repair places its buffers itself
       and pushed it aside (sign-off's frozen check).
     - medium
     - A start cell of its first size that the repair moved goes back to its place before the locked detailed
       placement.
     - sign-off's frozen check (placement).
   * - H1
     - Release 1.5's flow read 1.7 to 4.3 ps more hold at FF than sign-off on the same ends, put down to extraction
       without numbers.
     - medium
     - Measured: each timer reads the other's figure on the other's SPEF, so the whole gap is the extraction, which
       leaves the vias out in the flow. Release 1.6's rounds extract with the vias.
     - run m64_hold_gap (``make m64-hold-gap``).
   * - H2
     - Settings files that a level's settings read in turn were not in the layout stages' stamps.
     - medium
     - Every file that a stage's script or a level's settings source is in its stamp, followed recursively; a
       missing one stops make.
     - a change to ``flow/settings_1g25.tcl`` alone redoes release 1.5's floorplan stage (shown once, with the
       earlier behaviour); releases 1.0 to 1.5 rebuild to their GDS hashes.
   * - H3
     - The square derivative's floorplan and bus plan checks are copies (1,109 and 1,019 lines) beside the general
       ones.
     - low
     - Kept, and the README says why: 552 and 676 of their lines have no match in the general checks, every
       geometric section differs, and a fold must leave release 1.4's logs unchanged byte for byte.
     - none; stated in the README.
   * - H4
     - Release 1.1's timing models came from the router's extraction, and its hand-off SDC check passed with 5 fs to
       spare.
     - low
     - Release 1.6's models come from the hand-off SPEF, and its SDC's reference registers are picked by slack at
       each corner, as releases 1.2 on do. The 5 fs is stated with its cause.
     - ``make check-timing-model`` and ``check-handoff-sdc`` on release 1.6 (the release run).
