APB response cleared during its access phase
============================================

The testbench's run ``test=reset_apb`` (seed 8) failed on the first RTL of
the top: after an APB reset of four ``pclk`` cycles in a running layer, the
first APB read, offered as ``presetn`` rose and completed at the third
``pclk`` edge, returned ``STATUS`` as 0 while the layer still ran (9 of 24
outputs sent). Later reads showed ``BUSY`` as 1. The interface asks for
``BUSY`` to read 1 until the layer is done, and for transfers to complete
from the third ``pclk`` cycle after the reset.

The response registers were loaded in the setup phase, which came in the last
cycle of the synchronized reset, and were then cleared by that reset in the
next cycle while the transfer waited in its access phase. The reset now
clears them only when no transfer is selected (commit 1d04d9d). All eleven
runs then passed in Verilator.
