Implementation
==============

Latten-TTE is built in two levels. The peer partition ``tte_peer`` is
synthesized, placed, routed and streamed on its own, and the top ``tte_top``
places eight copies of it as fixed macros beside ten SRAMs. Each level has its
own stages under ``make``, each stage writes a database, and a stage runs again
only when the content of its inputs or settings changes.

Stages
------

Both levels share the stage scripts in ``flow/scripts``. The top's own
floorplan, power grid, placement and clock stages are in ``flow/top``.

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - 1 synthesis
     - ``synth.tcl``
     - ``top/synth.tcl``, partition and SRAMs as black boxes
   * - 2 floorplan, scan swap, pins, power grid
     - ``floorplan.tcl``, ``scan_swap.py``, ``pins.py``, ``pdn.tcl``
     - ``top/floorplan.py``, ``scan_swap.py``, ``top/pdn.tcl``
   * - 3 global placement, scan stitching, repair
     - ``global_place.tcl``, ``scan_stitch.py``, ``place.tcl``
     - ``global_place.tcl``, ``top/scan_stitch.py``, ``top/place.tcl``
   * - 4 clock tree and repair
     - ``cts.tcl``
     - ``top/cts.tcl``, with the planned trunk
   * - 5 global route, detailed route
     - ``global_route.tcl``, ``detail_route.tcl``
     - the same scripts
   * - 5.3 repair after routing
     - none
     - ``eco.tcl``
   * - 6 fill, extraction, netlists, GDS
     - ``final.tcl``, ``stream.sh``
     - the same scripts

``make peer-final`` builds the partition to GDS and ``make top-final`` builds
the top, after the partition's abstract. ``make signoff`` builds both and runs
the ``signoff`` command on each level, then the project's own checks.

Synthesis
---------

Synthesis maps for delay at the slow corner, with Booth multipliers and
Kogge-Stone carries. Unpacked arrays are mapped to word registers before the
generic synthesis, since merged words would take one name for all their bits.
Every flop keeps the name of the register bit that it holds, so that the
sign-off's RTL comparison pairs each register with its RTL. A flop that drives
an output bus is named ``NAME_reg[N]``: named like the port's bit, it made the
port's node in an extracted SPEF ambiguous, and the reader then left the port's
load without parasitics.

Clock trunk
-----------

``clk_core`` enters on the top's east edge. The trunk is placed by
``flow/top/cts.tcl`` before the tree builder runs.

.. list-table::
   :header-rows: 1

   * - segment
     - cells
     - place
   * - root
     - BUFx16f
     - beside the ``clk_core`` port
   * - spine
     - BUFx16f
     - in the collector channel, at the middle of the stack
   * - halves
     - BUFx12f, one north and one south
     - in the channel, each at the middle of its four partitions
   * - partition gates
     - ICGx5, with its enable register beside it
     - in the channel at the height of each partition's ``clk_core`` pin
   * - corr, servo and msg gates
     - ICGx5, on a root of their own at the port
     - at the middle of the region's registers
   * - port registers
     - BUFx12f, a root of their own at the port, and one after the ``msg`` gate
     - beside the port, and beside the gate
   * - always-on root
     - BUFx12f
     - beside the port
   * - SRAM clock pins
     - BUFx12, one for each SRAM
     - beside the pin, fed from the input net of the nearest leaf of its region

The tree builder then grows a tree under the always-on root, under each port
register root, under each of the three top regions' gates and on ``ring_clk``.
It never builds below a trunk buffer, since it skips a net that one of its own
buffer types drives, so the trunk takes BUFx16f and BUFx12f, which its list
leaves out. The SRAMs' clock pins are held off the trees while they are built,
because the tree builder would give them a macro tree of their own clocked far
from the registers.

A port register captures a ``tod_*``, ``corr_out_*`` or ``msg_*`` port, or
launches one, through at most buffers and inverters. Sign-off counts every
port budget from the mean clock arrival at these registers and holds each of
them within 47 ps of that mean, so they hang on trees of their own, the
always-on ones on one root and those behind the ``msg`` gate on another.

The corr, servo and msg gates do not hang on the spine as the plan first drew
it. Their registers lie in the collector channel and under the timestamp
buffers, close to the port, and from the spine, which must wait for the
partitions' long runs, they would arrive too late to be padded back. On their
own root at the port their gates' clocks arrive at about 100 ps (run t07, tree
stage), and their trees and pads bring their sinks to the same mean as the
partitions'.

Each branch then gets pads, a chain of BUFx4 at its start, until its mean
insertion at the slow corner reaches the target: the partitions' pins aim at
545 ps less the partition's own insertion, the port registers at 545 ps, and
the top's other regions at the partitions' sinks, within 20 ps of 545 ps. The
stage measures the insertion on estimated wires and reports each group in
``reports/4_cts_latency.txt``.

Routing and hand-off
--------------------

The partition routes signals on M2 to M6 and the top on M2 to M7. Global
routing keeps half of M2's tracks, a third of M3's and a quarter of the upper
layers' for the detailed router, and repairs on the routed estimate at the
three corners: slew at every one, setup at the slow one and hold at every one.
At the top its margins cover the estimate's error against extraction (slew
25%, setup 5 ps, hold 12 ps). Diodes are added where a wire breaks the
antenna rule, and the detailed router runs again until no net is over it.
After routing, the rows are filled with filler cells only, since decap cells
added after routing can break spacing to the routed wires.

At the top, the stage ``eco.tcl`` follows the detailed route. It extracts the
routed wires, reads them at each corner and writes the global route's figures
beside the extracted ones in ``reports/5_3_estimate.txt``. On run t09 the
estimate came within 8 ps of extraction at every corner (setup -63.8 against
-69.5 ps, hold at FF -32.6 against -26.9 ps, 21 against 18 slew pins). The
stage makes no repair. A repair on the extracted wires touched 287 nets with
137 cells, and the incremental router then lost the pin access of nets that
it had not touched (``pin not visited``) and stopped on its connectivity
check; a repair by threshold swaps alone, which keeps every footprint,
stopped the timer. Both are open, and the misses that they would have
repaired are listed.

The final stage writes the netlist, the netlist with supplies, the DEF and the
database before extraction, which drops the router's patches, and then the
SPEF. It reports each clock's insertion at its sinks, which the top reads for
the partition. ``stream.sh`` merges the cells' layouts into the routed DEF,
and at the top the partition's GDS as well. The kit's SRAMs have no layout,
so their cells stay empty in the top's GDS.

The partition's abstract is its LEF and a Liberty view for each corner. Each
view is written in a session of its own, with only that corner's Liberty
loaded, from the routed database and its SPEF, with the clocks propagated and
from the functional SDC without its ``set_driving_cell``.
