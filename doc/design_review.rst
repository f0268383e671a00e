Design review
=============

The plan was reviewed before design work for faults that could be shown by a
concrete failing case, and the plan was then fixed. Rows R1 to R12 come from
the first review of the plan and rows R13 to R17 from the review of the
revised plan. Row R18 is a budget that the first flat timing run showed to be
wrong by construction, changed after the partition was hardened. Rows R19
to R23 are gaps that the testbench's notes left open at RTL freeze, settled
in the documents and the bench without a change of the RTL. Rows R24 and R25 are the survivors of the partition's mutant check, which change no output. Row R26 is the top's survivor of the line 31 mutant, which stays open, and row R27 the last step of R25, now proven. Rows R28 to R32 are defects of the release 1.0 hand-off, read as chip integration reads it, and fixed in release 1.0.1. Rows P1 to P5 come from the review of the release 1.1 plan for power recovery. Row R33 is the top's DRC finding of release 1.1, fixed in release 1.1.1. Rows S1 to S6 come from the review of the release 1.2 plan for spare cells and changes in metal. Each row also names the test or run that covers the case. Bench
runs are selected by the plusarg ``+test=NAME``, and runs without a name given
here are named by what they do.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - Lockstep stepping with two pixels of slack holds all eight partitions to the slowest when zeros cluster. At 11 nonzeros a partition spends 44 cycles projecting, fills its queue and both buffers, and the whole engine drops to 44 cycles a pixel. A queueing model of the plan measured 36.0 cycles a pixel for independent zeros, 39.3 for runs of 8 pixels and as much as 43.2 for a fixed density in each channel.
     - serious
     - Steps vary in length, and the sequencer starts one whenever all partitions can take it, so the shortest step is 32 cycles. The projection has a queue of at least four depthwise pixels in front of it, whose depth the cycle model sets with a cycle of margin.
     - The workload run (``test=workload``), whose zeros come from the data, for the rate figure, the bench run with independent zeros, and the cycle model's throughput cases.
   * - R2
     - With six lanes both the expansion and the projection need 48 cycles, above the 46.7 that the target allows. Ten lanes would need ten weights a cycle from a word of eight.
     - serious
     - ``N`` is fixed at 8, and a cell count that differs from the estimate changes the planned size instead.
     - The cell count of the first synthesis at each level, reported with ``N``, and the rate figure of the workload run.
   * - R3
     - Because the banks rotate before a row's last pixel is written, that pixel goes to the wrong bank and a later window reads an old slot. At the start of a row a window needs 18 bank reads, twice the 9 that were counted.
     - serious
     - Each pixel carries its bank number, late writes and reads share a bank's port by a fixed slot schedule, and the access count allows for 18 reads when a row starts.
     - The bench's shape runs (``test=shapes``) at the maximum width with many row changes, compared with the model, and an assertion in the row banks that a bank is never read and written in the same cycle.
   * - R4
     - A start carried by a toggle synchronizer can appear or vanish when one domain alone is reset. An APB reset during a layer returns the toggle to its old value, a core reset alone sees a stale toggle again, and a start written during a core reset is lost whenever an odd number of starts came before.
     - serious
     - The start crosses by a four-phase request and acknowledge, and a start written while the core is in reset is refused with ``apb_pslverr``.
     - The bench's reset runs (``test=reset_core``, ``test=reset_apb``, ``test=reset_both``), which reset each domain alone during a layer and both at once, and start a layer in the first cycle after each reset.
   * - R5
     - At widths 1 and 2 a window needs a slot that has not been written yet, and a layer of height 1 waits forever for its second row.
     - serious
     - The depthwise stage waits for a flag on each bank that marks a finished row, a layer begins with ``min(H, 2) x W`` fill steps, and the rate applies from width 3.
     - The bench's shape runs (``test=shapes``), with widths 1, 2, 3 and 80 and heights 1 to 4, 11 and 21.
   * - R6
     - The test ports and the chains disagree. The 16 top chains take up all 64 partition chains with no port left for the ``pclk`` registers, the partition lacks ``test_mode``, and a ``scan_en`` registered at the boundary would switch partway through a shift.
     - serious
     - Chain 16 (``scan_in[16]``, ``scan_out[16]``) holds the ``pclk`` registers, ``test_mode`` is a partition port, and the test controls pass the boundary on buffered nets that are timed in mode ``shift``.
     - The scan shift simulation of every chain at both levels, and the early sign-off run in mode ``shift``.
   * - R7
     - Registers behind a closed clock gate miss the synchronous reset, so valid bits and counters in the queues start from their power-up state and can produce a false ``psum_valid``.
     - serious
     - Release 1.0.1 gated no clock. Release 1.1 does, and the wrapper ``ire_clock_gate`` ORs its reset input into the enable of the gate. Every group that resets passes its synchronous reset there, so its gate opens while the reset is asserted, and a group without a reset ties that input high.
     - The unit bench ``tests/unit/clock_gate_tb.sv``, which resets a register behind a closed gate, and the bench's reset runs (``test=reset_core``, ``test=reset_apb``, ``test=reset_both``).
   * - R8
     - If the projection and the residual also kept their zero at code 0, every negative output would be clipped, as if the layer ended in a ReLU that it does not have.
     - serious
     - Zero points of 8 bits apply to the input, the residual and the output, and the arithmetic is signed up to a single clamp at the end.
     - The model's checks (``tests/test_model.py``) and the bench's shape runs, with negative projection sums and zero points other than 0.
   * - R9
     - An expansion sum plus a 24-bit bias can overflow and wrap, for example 8,000,000 plus 522,240.
     - minor
     - Every bias add saturates.
     - The bench's shape runs, which saturate each of the three bias adds, and the model's checks.
   * - R10
     - An outline of 120 x 98 um gives 0.095 um2 a cell at 53 %, while cells take about 0.12 um2 before scan, clock tree and repair add to them, so placement would end at 58 to 63 %.
     - serious
     - The outline is derived from the expected placed area. With the first synthesis's 29,572 cells it is 146.34 x 119.07 um for the partition and 486.97 x 389.61 um for the top.
     - The floorplan check in CI (``make floorplan-check``), which measures the placed design's utilization, aspect, channels and keep-out, and the sign-off's placement figures.
   * - R11
     - Where the M6 to M7 corridor crosses TM, the top loses its vias to the partition's M5 straps, and that area falls outside both levels' drop analyses.
     - minor
     - The corridor starts at the keep-out's western edge and so crosses TM's western column of row banks, whose M4 supply pins feed the partition's grid from the sides.
     - The floorplan check, which holds the corridor in place, and the top's sign-off drop check.
   * - R12
     - With a 520 ps input delay the weight stream has 391 ps to its first register, while the plan gave 441 ps.
     - minor
     - The figure is corrected.
     - The top's timing run on the weight input paths.
   * - R13
     - A core reset during the start handshake leaves the request high, and the core reruns the aborted layer once it leaves reset.
     - serious
     - A core reset cancels every earlier start. The APB side drops its request when it sees the synchronized core reset, and after the reset the core must see the request low before it accepts one.
     - The bench's run ``test=reset_core``, which sweeps a core reset over every cycle of the handshake and checks that no layer starts by itself.
   * - R14
     - Port, leaf and capture registers sit in channel and edge-strip rows under 14 um, which get no well taps.
     - serious
     - The top's floorplan places at least one tap in every row segment and stops with an error when a segment has none.
     - The tap check in the top's floorplan script (``tapcell.tcl``), the floorplan check's tap item, and the sign-off placement check.
   * - R15
     - With partial sums buffered for only two pixels, no queue depth meets the rate when zeros cluster.
     - serious
     - A partial-sum store of 16 pixels uses the 96 spare words of the projection weight macro.
     - The cycle model's clustered-zero cases, including this one (``python3 model/ire_cycle.py --report``), and the workload run (``test=workload``).
   * - R16
     - A ``psum_ready`` level that is stale by the time the sequencer reads it lets the top drain a pixel that a partition has not finished.
     - serious
     - ``part_ready`` and ``psum_ready`` are one-cycle credit pulses, which the sequencer counts for each partition.
     - The bench's back-pressure runs (``test=stall``), and assertions that the sequencer's counts stay in range and that a partition never receives ``DRAIN`` without a pixel ready to send.
   * - R17
     - An APB reset just after a start lets the core sample default or partly reset configuration values.
     - serious
     - The core samples, waits six cycles and acknowledges only if the request is still high and no APB reset has reached it through its synchronizer. Configuration writes are refused while a layer runs, and the configuration resets a ``pclk`` cycle after the request has fallen.
     - The bench's run ``test=reset_apb``, which sweeps an APB reset over the start handshake and checks that no layer starts on default values.
   * - R18
     - The first flat timing run held the partition's scan ports in mode ``shift`` to 35 % of the period outside, as every other port. ``scan_en`` arrived at the partitions 3.8 to 4.5 ns after the mean clock, since the top's own port already takes 3.5 ns, and the lockup latches launched ``scan_in`` at about 5.1 ns and took ``scan_out`` about 5 ns before the edge, against 3.5 ns. Every shift path still had 250 ps or more of slack.
     - minor
     - The scan ports' shift budget is 65 % outside and 35 % inside, which the partition's ports, one buffer and a scan flop deep, meet with ease; the partition's shift constraints and its sign-off configuration carry it.
     - The flat timing run in mode ``shift`` (``scripts/flat_timing.sh``) and the partition's sign-off in mode ``shift``.
   * - R19
     - The mutant at line 31 of ``ire_front_steps`` lets the expansion start pixel ``(y, 0)`` as soon as the depthwise window reaches row ``y-3``, before the window has begun output ``(y-3, 0)``. No run failed on it, because the window's row-start reads end before the pixel's first bank write, so the data stay right and only the time of the start moves.
     - minor
     - No change of the RTL. A directed test holds the window at column 0 and counts the input taken, which the mutant raises by one pixel.
     - The row-bank wait of the ``limits`` run (``+test=bank_wait`` alone), which fails on a copy of the RTL with the mutant in every partition (46, 47, 48, 49 input pixels against 46, 46, 48, 49). The top's mutant check, which changes ``u_part0`` alone, still lists it as a survivor, because the seven other partitions hold the step back in every bench run; that case stays open (R26).
   * - R20
     - The race of a core reset with the report of a layer's end was not checked against any bound. A reset 2 ``pclk`` cycles after the last output beat loses ``IRQ_STATUS.DONE``.
     - minor
     - The Interface specification bounds the race at 5 ``pclk`` cycles, derived from the acknowledge synchronizer's two stages and the ``DONE`` register, and requires ``DONE`` after a later reset.
     - The end-of-layer race of the ``limits`` run: resets at 5.0 and 5.2 ``pclk`` cycles must leave ``DONE`` set, and resets at 4.0 and 2.0 may do either.
   * - R21
     - The weight stream did not say whether a packet that runs past address 127 wraps to address 0, where it would overwrite used weights.
     - minor
     - The address does not wrap. The loader drops every word after the one at address 127, which the Interface specification now states and both reference models do.
     - Packets past address 127 in the ``weights`` run, the model check ``test_packets_do_not_wrap_past_address_127`` and the loader's unit bench.
   * - R22
     - The top counts the partial-sum beats of partition 0 alone. A partition whose ``psum_valid`` ran a cycle apart would add a wrong beat without any check seeing it at the partition's port.
     - minor
     - No change of the RTL. A probe bound into every partition feeds the bench's check that all eight ``psum_valid`` agree in every cycle after reset, besides the design's own assertion on the captured copies.
     - ``make lockstep``, which runs the twelve bench runs with the probe and a ``workload`` run with ``+lockstep_fault`` that must fail (it fails at the first drain, 2155 ns into the run).
   * - R23
     - The Test section of the specification described clock gates held open in test mode, which the design of release 1.0 did not have, and did not say how the chains are built.
     - minor
     - The section describes the design as built: muxed-D scan flip-flops swapped in after the floorplan, chains stitched by location after global placement, lockup latches after the partition chains, ``scan_out`` gated by ``test_mode``. The clock gates of release 1.1 take ``scan_en`` as their test enable and are described there too (P4).
     - The scan shift simulation of every chain at both levels.
   * - R24
     - The mutant at line 54 of ``ire_front_window`` inverts ``advance`` in the enable of the pointer of window position 3, and no bench run fails on it.
     - minor
     - No change of the RTL. The pointer is then one slot ahead only in the second cycle of each channel, where the depthwise array multiplies values 5 to 8 and never value 3, so the mutant changes no output.
     - ``make formal-mutants``, which proves by induction that every value the depthwise array multiplies is the same with and without the mutant, and fails on a copy with the same mutant at position 5.
   * - R25
     - The mutant at line 55 of ``ire_front_prefetch`` holds ``active`` at 1 in the read issue, and no bench run fails on it.
     - minor
     - No change of the RTL. The mutant issues extra reads only after the last output of a layer of height 4095 has started. They load window columns that the right edge masks, and that the next layer reloads or masks at its edges.
     - ``make formal-mutants``, which proves that the extra reads fall only at row ``H``, column 0, with the window's row, column and ready unchanged. The step from the loaded columns to the masked values was read from the RTL and is now proven (R27).
   * - R26
     - The top's mutant check changes line 31 of ``ire_front_steps`` in ``u_part0`` alone, and no bench run fails on it. When the window of partition 0 lags the others, as with dense depthwise values in its own channels and none in the other seven, the mutant lets the top take input beats 14 to 64 cycles earlier, with every output beat unchanged.
     - minor
     - No change of the RTL, and no test. The seven other partitions do not hide the mutant at ``s_axis_in_tready``, so no proof can show the top's ports unchanged. A test would have to bound the cycle in which an input pixel is taken, which the Interface specification leaves open, so the survivor stays listed as a gap at the top.
     - The run record "Row-bank mutant in partition 0 alone", on copies of the RTL and the testbench with the change in ``u_part0`` alone (six input beats of the 8 x 8 and 20 x 8 layers earlier, every output beat in the same cycle and matching the model).
   * - R27
     - The proof of R25 stopped at the window's loads. That the loads of the mutant at row ``H`` and in the next layer's first cycle never reach a value that the depthwise array multiplies was read from the RTL.
     - minor
     - No change of the RTL. The proof now covers that step. It assumes the specified layer sizes (width 1 to 80, height 1 or more), which the top holds by refusing a ``START`` outside them, and leaves the row banks out, so that both windows take the same bank data. That the banks give both the same data is read from the RTL, because they see the same writes and the mutant's extra reads change no word.
     - ``make formal-mutants``, whose proof ``prefetch_values`` shows by induction that every value the depthwise array multiplies is the same with and without the mutant, across layer boundaries and resets, and whose fault task, with the right-edge mask taken out of the depthwise array, fails at step 10.
   * - R28
     - The top's LEF obstructed every occupied layer over the whole outline, so the SoC could neither place its thermal sensor and process monitor in the keep-out nor route their nets through the corridor.
     - serious
     - The top's abstract is written by ``flow/ire_top/abstract.tcl``. It leaves the keep-out and its 2 um margin free on M1 to M7 and the corridor free on M6 and M7 up to the north edge, found from the database's blockages, writes M8 and M9 as drawn with the straps as supply pins, and stops if the layout holds any shape in a free region. The specification now says that the margin is the SoC's as well.
     - ``make views-check`` items ``ire_top.lef-free.LAYER`` and ``ire_top.lef-cover.LAYER``, and the case ``views_top_lef_1_0`` (the 1.0 abstract), which fails them.
   * - R29
     - The top's Liberty had no arc at ``scan_in``, because mode ``func`` holds it at 0, and the scan ports carried only the functional view, so the SoC could not time scan shift.
     - serious
     - Each level is handed a Liberty for each mode and corner, written from that mode's standalone constraints in a session of its own. The top's are timed with the partition's Liberty of the same mode and corner.
     - ``make views-check`` items ``MODE.CORNER.KIND.PORT:CLOCK`` in mode ``shift`` (every ``scan_in``, ``scan_en`` and ``scan_out``), and the cases ``views_top_scan_in_no_arc`` and ``views_top_shift_functional``.
   * - R30
     - The views check allowed a pessimistic clock-to-output error up to the step between two of the table's loads (208 ps at the top's ``scan_out[0]``), so a badly wrong view would pass.
     - serious
     - Clock-to-output is compared at every load index of the view's tables, with the same total load on both sides, and early and late errors of every arc are held to 2 ps with no allowance.
     - ``make views-check`` (run ``views-modes``) and the cases ``views_liberty_output_late``, ``views_liberty_scan_out_late`` and ``views_top_scan_out_late`` (one output 20 ps late).
   * - R31
     - The pin placer packed the top's scan inputs, half of ``apb_pwdata`` and two ``apb_paddr`` pins into the die's corners, ``scan_in[16]`` at 1.356 um from the south edge, where the matrix cores abut.
     - serious
     - Every west pin is placed by ``flow/ire_top/pins.tcl``: the APB band below the centre slot, the clock, test and reset pins at the slot's middle and each scan input level with its chain's partition pin. No pin stands within 12 um of the north or south edge. The top was laid out, repaired and signed off again on these pins.
     - ``scripts/pin_plan.py`` on the final layout (``make pin-plan``), with the case ``pin_plan_top_corner.def``, and run ``top-pins-101``.
   * - R32
     - The partition's ``func`` and ``shift`` constraints and the top's ``shift`` constraints described clock gates that the design of release 1.0.1 did not have.
     - minor
     - The comments say what the case analysis does in the design as built: in the partition ``test_mode`` only holds ``scan_out`` at 0, and at the top it selects the bypass of the four reset synchronizers. In release 1.1 they also say that every clock gate follows its enable with ``scan_en`` at 0, and that in mode ``shift`` ``scan_en`` opens every gate and its paths to the gates' test enables are timed.
     - The partition rebuilt from the commented constraints gives the same netlist and final DEF as before (run ``top-pins-101``).
   * - P1
     - The partition's bar does not add up to the block's. Eight partitions at 45.9 mW and the top's own 12.81 mW make 380.0 mW, 1.0 mW over the goal of 379.0 mW, and the plan gave the top's own logic no figure.
     - serious
     - The top's own logic is held to at most 11.5 mW. The broadcast's leaf registers are its main gated group.
     - The power table of both levels on release 1.1 (run ``power-11``), and the goals of ``signoff run`` at both levels.
   * - P2
     - The saving of 5.14 mW in the partition may not be reached by clock gates alone.
     - serious
     - The saving of each register group was budgeted from measured figures before the RTL changed, 6.77 mW in the partition and 3.73 mW at the top against 5.20 and 1.31 mW needed. The other measures are budgeted in the same record.
     - The run record "Power of release 1.0.1 and the saving budget of release 1.1", and the power table of release 1.1 (run ``power-11``).
   * - P3
     - The enables of the eight partitions differ with their data, and the sign-off measures the power of ``u_part0`` alone.
     - minor
     - ``make power-eight`` measures each partition with the sign-off's power check.
     - Run ``power-11``.
   * - P4
     - A test enable on ``test_mode`` would hold every gate open in capture, and no enable would be tested.
     - minor
     - Every gate's test enable is ``scan_en``. ``test_mode`` bypasses only the reset synchronizers.
     - ``make scan-shift-part`` and ``make scan-shift-top`` (the shift of every chain and the capture case), and the cases ``scan_gated``, ``scan_gated_free``, ``scan_gated_open`` and ``scan_gated_hier`` of ``make scan-shift-cases``.
   * - P5
     - The SLVT limit is a share of the cells, and removing about 6,000 hold multiplexers raises every share.
     - minor
     - The share is measured again on the final layouts of release 1.1.
     - ``make vt-share`` on the layouts of release 1.1.
   * - R33
     - The partition's grid drew each M4 to M5 via on an SRAM's M4 supply pin with the pin's full height, a 0.12 x 0.096 um M4 enclosure. 0.096 um is an even multiple of M4's 0.024 um minimum width, which the kit's rule M4.W.3 refuses on its own. The SRAMs have no layout, so at the top, and in any merge without the SRAMs' pins, each enclosure stood alone: release 1.1's top failed the rule on 4,040 markers and rested on a ``tool:`` row. Releases 1.0 and 1.0.1 had the same vias and passed only because their drawn DRC windows held none.
     - serious
     - The grid's hook draws each via on a macro pin again with the same cuts and an M4 enclosure of the cuts' span plus the default via's 0.011 um on each side, rounded up to an odd multiple of the minimum width: 0.12 x 0.072 um, inside the pin. The ``tool:`` row and its stand-in are removed.
     - ``make macro-pin-vias`` at both levels and its planted case ``make macro-pin-vias-case`` (in CI), the record ``runs/macro-pin-vias-111.rst``, and the top's DRC drawn alone with seeds 1, 2 and 3 and in the release run (runs ``top-drc-111-seed1`` to ``-seed3``, ``release-top-cf94562``).
   * - S1
     - A patch that rebuilds each changed register's whole fan-in cone from spares makes ordinary fixes impossible. One changed condition in the depthwise start rebuilds four bank flags, the slot counter and a 7-bit compare, 80 to 150 spares and up to a third of the partition's pool, 40 to 60 um away. A rounding fix in a requantizer would rebuild the adder behind it, where the real difference is one carry-in.
     - serious
     - The patch is only the logic of the changed design that has no equal net in the released netlist. Nets are matched by name and by simulated function, each patch is proven equal to the resynthesized design by the equivalence check, and only the remainder is mapped onto spares. The group's mix is sized from three sample fixes at each level, each counted as such a minimal patch.
     - ``make eco-samples`` and its cases ``make eco-samples-cases``, the record ``runs/eco-samples.rst`` (the depthwise start fix is 4 cells where the plain cut has 832), and the rehearsal's ``equiv`` at both levels.
   * - S2
     - The rehearsal of an inverter pair takes no flip-flop, and a ``[frozen]`` table with a taken flip-flop under ``except`` but without ``clock_tree`` kept fails, because each ``except`` name must match a change in a kept item.
     - serious
     - ``keep`` holds the clock tree as well, with each taken spare flip-flop under ``except``. The rehearsal also makes a spare flip-flop a clone of one register on the same clock net.
     - The rehearsal's sign-off at both levels (``frozen``, ``equiv``, timing, DRC, LVS): SIGNOFF PASS in runs ``rehearsal-part-12b`` and ``rehearsal-top-12b`` (``runs/eco-rehearsal-12.rst``).
   * - S3
     - Nothing proves that a rebuilt start database has the base layers of the wafers held. A rebuild with another thread count or tool version can place one cell elsewhere, the metal then lands on a base that does not exist, and ``[frozen]`` still passes against the rebuild.
     - serious
     - A digest of each level's base layers (every instance's master, place and orientation, taps and fill included) with the tool versions and the pinned thread count is committed at the release. The ECO stage rebuilds the released database, compares it with the digest and stops on any difference.
     - The digest check of the ECO stage, and its case with one cell moved by one site, which must fail it.
   * - S4
     - A partition's change never reaches the top, which reads the partition's released GDS, netlist and views, so its merged GDS, LVS and flat timing miss the change. The router also moves neighbouring wires and clock trunks, which shifts the insertion delay that the top is balanced to, against 8.2 ps of partition hold.
     - serious
     - Every net that the change does not touch keeps its wiring, clock nets first. The partition's stage writes its timing views again and compares insertion delay and port arcs with the released views within 1 ps. The top takes the changed partition's files, merges its GDS again and is signed off again with flat timing in all eight contexts.
     - The partition's rehearsal carried through the top's sign-off (run ``rehearsal-top-12b``, ``levels`` against the partition's run ``rehearsal-part-12b``) and flat timing (run ``rehearsal-flat-12b``).
   * - S5
     - The spare count does not follow from the distance rule. A whole group within 15 um routed needs a 12 um pitch, about 85 groups and 5.2 % of the partition's cells, which puts the 53 % die at about 16,020 um2, close under the former bound of 16,100 um2 with run-to-run moves of 47 um2. At the top a 25 um rule needs about 110 groups.
     - serious
     - The rule is a group's centre within 20 um Manhattan of every register in the partition (a pitch of about 20 um) and within 30 um at the top, whose count follows from the rule. The partition's die goal is 15,450 to 16,250 um2.
     - The distance table of ``make spares`` at both levels, the floorplan check's utilization, and the goals of ``signoff run``.
   * - S6
     - Minor points. An ``[[allow]]`` entry for spares would fail, because the logic checks concern ports and an unmatched name fails. A taken spare must lose ``dont_touch`` before its pins change. A taken spare flip-flop is renamed to its RTL register and its loss of scan coverage recorded. The partition's rehearsal avoids registers behind ports. No group sits in the row banks' pin band. A register of a gated group hangs on the gate's output net. Spares use the design's main threshold (RVT).
     - minor
     - All are in the plan. The sign-off has no entry for the spares.
     - ``make spares`` at both levels and the rehearsal's records.
