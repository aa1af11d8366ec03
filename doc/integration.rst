Havre-FDB integration notes
===========================

Havre-FDB is delivered as one hard block, ``fdb_top``, 1,050 x 353.43 um, in ASAP7. It contains four pipe cache partitions in a row along its north edge and the home partition along its south edge, joined by a network strip across the middle. You place it so that its north edge faces the four pipes, each pipe above its own cache, with the ring and test access on the south side and the management block on the west (rev A) or east (rev B). What the block does at its ports and registers is given in the Havre-FDB interface specification, and this page covers only what you need to place, power, clock and time it in the chip.

Placement in the chip
---------------------

==================  ===========================================================================
Item                Value
==================  ===========================================================================
Outline             A rectangle 1,050 x 353.43 um, 2.97 to 1
Orientation         R0, with the north edge toward the pipes
Routing inside      M1 to M7. Route over the block on M8 and above only
Supply pins         VDD and VSS on M7 straps across the whole block, each a pin along its length
Macros inside       72 SRAMs, all within the partitions
==================  ===========================================================================

The caches are 250 x 174.42 um and home 1,036 x 112.86 um. Four caches and three channels of 11.888 um make the north row, home spans the same width along the south, and the network strip of 45.09 um lies between them (runs fdb_cache-r29, fdb_home-r28, fdb_top-r38). Every level is routed without a router violation. Every level of both revisions has passed sign-off, though not from one commit (see the README), and the outline and pins are those of the runs that the sign-off records name.

The block's own M7 straps run north to south every 10.912 um, with a VSS and VDD pair of 0.608 um straps over the centre of each partition, and each strap is a supply pin along its whole length. Connect your M8 grid to every strap that crosses it, because the block's IR-drop budget assumes it is fed all along its width.

Clocks
------

=========  ==================  ===================================================================
Port       Frequency           Notes
=========  ==================  ===================================================================
clk        1.05 GHz (952 ps)   North edge, middle. Lookup, network, home and learn logic
ring_clk   250 MHz (4 ns)      South edge. Configuration ring, asynchronous to ``clk``
=========  ==================  ===================================================================

The insertion from the ``clk`` pin to any register is at most 640 ps, so that you can balance the block against the pipes' own registers. Skew is at most 120 ps across the block and 60 ps within a partition. No useful skew is used inside the block. Drive ``clk`` so that the pipes' registers and the block's port registers see the same mean arrival, because the port budgets below count from that arrival. Flat timing of the whole block measured the insertion and skew below at the slow corner with the 5% derate, from the pin to every register and SRAM clock pin (``make clock-tree`` on fdb_cache-r29, fdb_home-r28 and fdb_top-r38).

========  ==============  ==========================  ================================
Clock     Insertion (ps)  Skew across the block (ps)  Largest skew in a partition (ps)
========  ==============  ==========================  ================================
clk       453.8 to 520.5  66.7                        48.9 (home)
ring_clk  373.2 to 418.7  45.5                        9.0 (home)
========  ==============  ==========================  ================================

At the fast corner the ``clk`` insertion is 296.0 to 364.9 ps. Balance the pipes' registers against the mean arrival at the block's port registers, not against the latest sink: the latest is a register in home.

``ring_clk`` needs no balance against ``clk``. Every crossing between the two is synchronized inside the block.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` resets the ``ring_clk`` domain. Both are active low. You can assert and release them asynchronously, because the block releases them through its own synchronizers.

* Every ready output falls as soon as its reset is asserted, without waiting for a clock edge, so no transfer is accepted by logic in reset.
* After ``rst_n`` the home partition clears its table for 256 cycles and the partitions reload their configuration. The pipe request ports rise after the automatic commit, before the clear ends, and their misses wait for the home partition. The host command port rises after the clear. While ``ring_rst_n`` is held, the automatic commit waits, and the pipe request ports with it.
* ``ring_in_ready`` rises six ``ring_clk`` cycles after ``ring_rst_n`` is released, two in the block's own reset synchronizer and four more so that every node is out of reset first.
* Either reset can be applied alone. ``ring_rst_n`` alone leaves lookups running with their last committed configuration.

Pins
----

================================  ============================  ================================================
Group                             Edge                          Place
================================  ============================  ================================================
Pipe p request and result         North                         Within the span of cache p (p = 0 west to 3 east)
clk, rst_n                        North                         At the middle, between caches 1 and 2
Host command and notification     West (rev B east)             Rev A at the height of the network strip, rev B within the middle third of the east edge
Ring in and out, ring_clk,        South
ring_rst_n
scan_en, test_mode, scan_in,      South
scan_out
================================  ============================  ================================================

Pins on the north and south edges are on a vertical layer and pins on the west and east edges on a horizontal one. The LEF gives each pin's layer and location. These rules hold in both revisions.

* A pipe's pins never leave the span of its own cache, because each cache captures them in registers just inside its north edge.
* Along the north edge the groups run from west to east as pipe 0, pipe 1, ``clk`` and ``rst_n``, pipe 2 and pipe 3.
* Both host streams stay together in one group at the height of the network strip, in both revisions.
* Within a group the pin placement sets the order of the bits. Take it from the LEF rather than assuming bit order.

Port budgets
------------

The budgets are the part of the period that belongs to the logic outside the block. They count from the mean clock arrival at the block's port registers, with a BUFx4_ASAP7_75t_R driving every input and a 5 fF load on every output.

================================  ==============  ==============
Interface                         Rev A           Rev B
================================  ==============  ==============
Pipe request and result           40% (381 ps)    55% (524 ps)
Host command and notification     50% (476 ps)    50% (476 ps)
Configuration ring                45% of 4 ns     45% of 4 ns
================================  ==============  ==============

Every input budget has a minimum input delay of 0, so your inputs must not change before the mean clock arrival at the block's port registers. Every port is driven by or captured in a register inside the block, and no path runs from an input to an output.

Inside the block the host streams cross about 520 um of wire between the edge pins and home. Each of the 134 host nets has an INVx13 above home and five more along the strip on an input, seven on an output, the last beside the pin, on single-width wires. Their cells stand in 32 rows of the strip's cell band, as many as the host wires need on M6. In flat timing of fdb_top-r38 and revb-r17 this meets the block's 50% budget by +3.7 ps in rev A and +9.1 ps in rev B, after the finishing stage has routed the late chains again off M4. In rev B ``host_ntf_tready`` and ``host_cmd_tdata[18]`` take seven repeaters. In rev B the outer cells move to the east side, so the host streams have the same length of wire on the east edge.

Scan
----

=====================  ======  ===========================================================
Port                   Width   Use
=====================  ======  ===========================================================
scan_en                1       Shift enable
test_mode              1       Opens the clock gates and holds the internal resets off
scan_in, scan_out      116     80 chains in the caches (20 each), 26 in home and 10 in the top
=====================  ======  ===========================================================

=====  ==================  ===================================================
Mode   scan_en, test_mode  Clocks
=====  ==================  ===================================================
func   0, 0                ``clk`` at 952 ps and ``ring_clk`` at 4 ns
shift  1, 1                Both clocks at 10 ns (100 MHz)
=====  ==================  ===================================================

Capture is timed in the functional mode. Each chain holds the flip-flops of one clock domain. Chains 19, 39, 59 and 79 (the caches), 105 (home) and 115 (the top) shift the ``ring_clk`` flip-flops, and the others shift the ``clk`` flip-flops.

===================  ==============  ==================  ==================  ==============
Chains               Level           clk chain length    ring_clk length     Run
===================  ==============  ==================  ==================  ==============
20p to 20p+19        Cache p         907 or 908          240                 fdb_cache-r20
80 to 105            Home            921 or 922          425                 fdb_home-r21
106 to 115           Top             992 or 993          3                   fdb_top-r19
===================  ==============  ==================  ==================  ==============

The longest chain holds 993 flip-flops, so allow about 1,000 shift cycles for a load. ``make scan-shift`` shifted all ones, all zeros and a walking one through every chain of every level's final netlist, and every chain passed (on cache r20, home r21 and top r19, where the chains follow each clock tree rather than location). That simulation checks the chains' connections and inversion, not their timing, which sign-off checks in the shift mode. ASAP7's scan flip-flop has only an inverted output, so a chain with an odd number of cells inverts the data that you shift through it. The reset synchronizers are not scan cells.

Power
-----

The block's static IR drop is at most 3% of the supply, shared out as 2.0% inside each partition and 1.0% in the top's own grid. Your grid must therefore deliver the supply to the block's M7 straps within the chip's own budget. The specification assumes 3 mW for each 64x256 or 256x128 SRAM and 2 mW for each 256x64, 208 mW for the 72 SRAMs.

The first pass's sign-off runs (signoff-r1) read 8.36% in the top's grid over home, because the drop analysis feeds each partition's current into its supply pins at the partition's centre, up to 5.4 um from the nearest via on 0.288 um M6. The supply pairs over each partition's centre answer that; the figures of the final runs are in the README. The SRAMs count at their Liberty power plus 0.2 mW for each 64x256 and 256x128, and the figures are estimates, because the SRAM views are typical only.

Rev A and rev B
---------------

Both revisions ship. Rev B is an ECO on rev A's routed database for the top owner's next floorplan, which moves the management block east and grows the pipes' parsers.

==========================  ========================================  ========================================
Item                        Rev A                                     Rev B
==========================  ========================================  ========================================
Host stream pins            West edge                                 Middle third of the east edge
Pipe budgets                40%                                       55%
Logic and function          As specified                              Unchanged
Clock tree                  Built                                     Frozen, same cells and locations
Macros, outline             As placed                                 Unchanged
Standard cells              As placed                                 At most 3% of each level added or moved
Configuration names         fdb_top, fdb_cache, fdb_home              fdb_top_revb, fdb_cache_revb, fdb_home
==========================  ========================================  ========================================

You can therefore plan the block's outline, macros and clock pin once. Only the host stream pins and your budget on the pipe interfaces differ between the two. Inside the block, rev B's caches have fewer hold buffers on their pipe request inputs, with the same pins and outline, and home is rev A's. The hand-off folder holds rev B's top and cache under ``fdb_top_revb`` and ``fdb_cache_revb``. Rev B comes with a comparison showing that its clock tree matches rev A's and that its changes stay within 3%.

Hand-off views
--------------

``make handoff`` collects the views below under ``build/handoff/``, one folder for each level, with a checksum manifest. It builds each level's GDS first (``make cache-gds``, ``make home-gds`` and ``make top-gds``), streamed from the level's finished DEF. The top's GDS has the partitions' GDS merged in. The kit's SRAMs ship no layout, so they stay empty cells in every GDS, to be merged from the SRAM layouts in the chip.

=======  ============================  ================================================================
View     Levels                        Content
=======  ============================  ================================================================
GDS      fdb_top, fdb_cache, fdb_home  Layout streamed from the finished database
Netlist  fdb_top, fdb_cache, fdb_home  Verilog of the finished level
SPEF     fdb_top, fdb_cache, fdb_home  Parasitics of the finished level
SDC      fdb_top, fdb_cache, fdb_home  The level's constraints, one file for each mode (func and shift)
LEF      fdb_cache, fdb_home           Abstract with the outline, pins and obstructions
Liberty  fdb_cache, fdb_home           Timing model at the slow, fast and typical corners
=======  ============================  ================================================================

The block's own LEF and Liberty (``fdb_top``) are not written yet, so today you read the top through its netlist and parasitics. The views come from the finished databases of fdb_cache-r14, fdb_home-r14 and fdb_top-r12, which sign-off has not yet passed.

=======  ============================  =================================
Corner   Conditions                    Use
=======  ============================  =================================
Slow     SS, 0.63 V, 100 C             Setup
Fast     FF, 0.77 V, 0 C               Hold
=======  ============================  =================================

The SRAM views of the kit are typical only, so the block's timing through its SRAMs carries an extra 10% derate at both corners.
