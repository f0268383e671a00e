Design review
=============

The plan was reviewed before design work for faults that could be shown by a
concrete failing case, and the plan was then fixed. Rows R1 to R12 come from
the first review of the plan and rows R13 to R17 from the review of the
revised plan. Each row names the test or run that must cover it. Bench runs
are selected by the plusarg ``+test=NAME``, and runs without a name given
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
     - With two pixels of slack, clustered zeros hold all eight partitions to the slowest. A partition with 11 nonzeros needs 44 projection cycles, its queue and buffers fill, and every partition runs at 44. A queueing model of the plan gave 36.0 cycles per pixel with independent zeros, 39.3 with runs of 8 pixels and up to 43.2 with a fixed density per channel.
     - serious
     - Steps have no fixed length. The sequencer issues a step as soon as every partition has room, and 32 cycles is the shortest step. At least four depthwise pixels queue ahead of the projection, sized by the cycle model with one cycle of margin.
     - The workload run (``test=workload``) with zeros from the data for the rate figure, the bench run with independent zeros, and the cycle model's throughput cases.
   * - R2
     - ``N = 6`` misses its own target, since both stages need 48 cycles against 46.7. ``N = 10`` needs 10 weights a cycle from an 8-weight word.
     - serious
     - ``N`` is set at 8. A cell count away from the estimate corrects the planned size.
     - The first synthesis's cell count at each level, reported with ``N``, and the workload run's rate figure.
   * - R3
     - The last pixel of a row is written after the banks rotate, so it lands in the wrong bank and the depthwise stage later reads a stale slot. A row start needs 18 bank reads, not 9.
     - serious
     - The bank index travels with each pixel, a fixed slot schedule shares each bank's port between late writes and reads, and the access count allows 18 reads at a row start.
     - Bench runs at the maximum width and over many row turns, checked against the model, and an assertion that no bank is read and written in one cycle.
   * - R4
     - A start that crosses on a toggle synchronizer is created or lost by a reset of one domain alone. An APB reset in mid-layer flips the toggle back, a core reset alone re-reads an old toggle, and a start during a core reset is lost after an odd count of starts.
     - serious
     - A four-phase request and acknowledge carries the start. A start written during a core reset is refused with ``apb_pslverr``.
     - The bench's reset runs (``test=resets``): each reset alone in mid-layer, both together, and a start in the first cycle after each reset ends.
   * - R5
     - At widths 1 and 2 a window reads a slot before it is written, and at height 1 the depthwise stage waits for a row 1 that does not exist.
     - serious
     - A row-complete flag for each bank holds the depthwise stage, a layer starts with ``min(H, 2) x W`` fill steps, and the rate is specified from width 3.
     - Bench runs at widths 1, 2 and 3 and at heights 1 and 2.
   * - R6
     - The test ports do not match the chains. Sixteen top chains use all 64 partition chains and leave no port for the ``pclk`` registers, the partition has no ``test_mode``, and a ``scan_en`` registered at the boundary would change in the middle of a shift.
     - serious
     - ``scan_in[16]`` and ``scan_out[16]`` carry the ``pclk`` chain, the partition has ``test_mode``, and the test controls cross the boundary as buffered nets timed in mode ``shift``.
     - The scan shift simulation through every chain at both levels, and the early sign-off run in mode ``shift``.
   * - R7
     - A synchronous reset never reaches registers behind a closed clock gate, so queue valid bits and counters keep their power-up values and can raise a stray ``psum_valid``.
     - serious
     - Each clock-gate wrapper ORs the reset into its enable.
     - The four-state simulation after reset, and the netlist simulations from random start states.
   * - R8
     - With the zero at code 0 for the linear projection and the residual, every negative output is clipped, which adds a ReLU that the layer does not have.
     - serious
     - The input, residual and output carry 8-bit zero points, and the arithmetic stays signed until one final clamp.
     - Model and bench cases with negative projection sums and nonzero zero points.
   * - R9
     - A 24-bit bias added to an expansion sum can wrap, for example 8,000,000 plus 522,240.
     - minor
     - Bias adds saturate.
     - A bench case at the extreme bias.
   * - R10
     - A partition outline of 120 x 98 um leaves 0.095 um2 a cell at 53 %, against about 0.12 um2 plus growth from scan, clock tree and repair, so the placed design would reach 58 to 63 %.
     - serious
     - The outline follows from the expected placed area, about 138 x 112 um, and the top grows to about 462 x 370 um.
     - The floorplan check in CI (utilization of the placed design, aspect, channels and keep-out).
   * - R11
     - The M6 to M7 corridor over TM removes the top's vias to the M5 straps beneath it, and neither level's drop analysis sees that part of TM.
     - minor
     - The corridor runs from the keep-out's west end over TM's west column of row banks, whose M4 supply pins feed the grid from the sides.
     - The floorplan check, which holds the corridor's place, and the top's drop run.
   * - R12
     - The weight input leaves 391 ps to its first register, not 441 ps as the plan stated.
     - minor
     - The text is corrected.
     - The input port paths in the top's timing run.
   * - R13
     - A core reset during the start handshake leaves the request high, and the core reruns the aborted layer once it leaves reset.
     - serious
     - A core reset cancels every earlier start. The APB side drops its request when it sees the synchronized core reset, and after the reset the core must see the request low before it accepts one.
     - The bench's reset runs (``test=resets``).
   * - R14
     - Port, leaf and capture registers sit in channel and edge-strip rows under 14 um, which get no well taps.
     - serious
     - The top's floorplan places at least one tap in every row segment and stops with an error when a segment has none.
     - The tap check in the top's floorplan script, and the sign-off placement check.
   * - R15
     - With partial sums buffered for only two pixels, no queue depth meets the rate when zeros cluster.
     - serious
     - A partial-sum store of 16 pixels uses the 96 spare words of the projection weight macro.
     - The cycle model's clustered-zero case and the workload run (``test=workload``).
   * - R16
     - A ``psum_ready`` level that is stale by the time the sequencer reads it lets the top drain a pixel that a partition has not finished.
     - serious
     - ``part_ready`` and ``psum_ready`` are one-cycle credit pulses, which the sequencer counts for each partition.
     - The bench's back-pressure run, and an assertion that ``DRAIN`` is never sent while a partition's count of finished pixels is zero.
   * - R17
     - An APB reset just after a start lets the core sample default or partly reset configuration values.
     - serious
     - The core samples, waits three cycles and acknowledges only if the request is still high. Configuration writes are refused while a layer runs.
     - The bench's reset runs (``test=resets``).
