RTL read alike by every tool
============================

Two runs failed on RTL that simulated correctly in Verilator.

The sign-off command's mutant check first runs the bench on the RTL as Yosys
reads it, with no mutant on. Its workload run failed at output pixel 0: only
channels 0 and 1 were right, the other fourteen were 0. The output FIFO
assembled each pixel in an unpacked array written through a variable index
and a variable part-select, and that form lost every write but the first
channel pair. The FIFO now holds its two pixels in a packed register written
by constant indices in a loop (commit 298cc36), and the check then caught its
mutants.

The four-state simulation of the top (``make fourstate``) reported failed
assertions in all eight partitions at the first three clock edges. The reset
stages of the broadcast took an unknown reset as released, since an ``if``
on an unknown condition takes its ``else`` branch, so the partitions briefly
left reset with every register unknown. The root and leaf reset stages now
copy their input, and the assertions are disabled until the reset is known to
be high (commit 298cc36). Both four-state benches then passed.

The four-state bench was seen to fail on a bad input: with the reset of
``psum_valid`` removed from the partial-sum store (a copy in a scratch
folder), the partition's bench printed ``unknown control output`` from the
first cycle after reset and ended with ``BENCH FAIL``.
