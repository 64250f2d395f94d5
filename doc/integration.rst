Integration notes
=================

yasawa_l2 is a hard block placed four times on the chip, once for each slice. This page lists what the chip
around it must provide. The port-level rules are in the interface description.

Crossbar
--------

- The crossbar launches and captures the north-edge ports unregistered. It may use 697 ps of each 1,072 ps
  cycle outside the block, and the block keeps the other 375 ps: inputs go straight into flops and outputs come
  straight from flops.
- The response port has no ready. The crossbar must accept a beat or acknowledgement in every cycle.
- Invalidations and responses from one slice must reach each core in the order in which they crossed the
  slice's ports. The slice relies on this for coherence. Responses and invalidations of different slices need no
  order between them.
- ``inv_all`` invalidates every line of this slice, and only of this slice, in the named cores. Since a core's L1
  cannot tell lines of different slices apart by tag alone, it must use address bits 7:6 to pick them.
- The crossbar port shares ``rst_n`` with the slice and drops its transfers when ``rst_n`` is asserted. After
  ``rst_n`` the slice sends one ``inv_all`` to all eight cores before it takes requests.

Memory controller
-----------------

- The AXI4 master runs on ``clk``, which equals the memory controller's DFI clock for LPDDR4X-3733 at 1:2, so the
  port crosses no clock boundary. The controller may use 430 ps of the cycle outside the block.
- The controller must never interleave the read data of different IDs. Bursts of different IDs may return in any
  order.
- The controller shares ``rst_n`` with the slice and drops its transfers when ``rst_n`` is asserted.
- Eight fill trackers sustain a fill every eighth cycle up to a read latency of 54 cycles.

Slice identity
--------------

``slice_id`` is tied at the chip level to the slice's value of address bits 7:6. It is a static strap, not timed.
The slice writes it into bits 7:6 of every AXI4 address, because the crossbar drops those bits.

Clocks and resets
-----------------

- ``clk`` is 933 MHz. ``cfg_clk`` is ``clk`` divided by two at the chip's clock generator, with rising edges
  aligned, and drives the AXI4-Lite port, the configuration registers and ``irq``. The clock skew between the two
  pins at the block edge must stay within the insertion delay budget of the block's own trees, because the slice
  times paths between the domains as synchronous.
- ``rst_n`` and ``cfg_rst_n`` may be asserted and released at any time. Each is synchronized inside. A reset of
  ``cfg_rst_n`` alone drops an AXI4-Lite transfer in flight and returns the configuration registers to their reset
  values while the cache goes on.

Test
----

- ``test_mode`` and ``scan_en`` are low in functional operation.
- In shift mode the chip's clock controller switches ``clk`` and ``cfg_clk`` to the 100 MHz scan clock, and
  ``scan_en`` and ``test_mode`` are high. The block has 24 chains from ``scan_in[i]`` to ``scan_out[i]``,
  balanced within 5%. The chains shift through inverting scan flops, so each chain inverts its data an odd or
  even number of times; the chain file of the release gives the count.
- The memory BIST runs from the control registers in functional mode.

Power
-----

Supply enters only at the package bumps. VDD and VSS bumps alternate on a 50 um grid starting 25 um in from the
block's lower-left corner, and each lands on a 16 um square of M9. M8 and M9 carry only power; signals use M1 to
M7. The static drop inside the block stays within 3% of VDD per rail at 1.25 times its peak workload's power, and
a chip-level budget must add the drop of the package and the chip grid to it.
