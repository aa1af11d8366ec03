scan_shift r1: shift through every chain of the final netlists
=================================================================

``make scan-shift`` ran on 2026-12-20 at commit 3cde29d and passed at every level. It read the
``finish.v`` netlists then in the build folder: the cache's from 20:23, home's from 23:16 and the
top's from 23:13, which reads the other two for its partitions.

How the check works
-------------------

``scripts/scan_cells.py`` writes a behavioural model of each ASAP7 cell in the netlists from the
functions, flip-flop and latch groups of the kit's SS Liberty. The clock gate has a hand-written
latch model in ``tb/scan/``. ``scripts/scan_chains.py`` then traces every chain backwards from its
``scan_out`` bit, through buffers, inverters, hold cells, lock-up latches, scan flip-flops and
partition pins, and takes each chain's length, inversion and clock from what it passes. A chain
fails the trace when it does not start at the ``scan_in`` bit of its own number, when it mixes
clocks, or when it is cut. The level also fails when a scan flip-flop lies on no chain or the
chain count differs from ``fdb_pkg``.

The testbench holds ``scan_en`` and ``test_mode`` at 1, as the shift SDC's case analysis gives,
and the resets high. It drives ``clk`` and ``ring_clk`` with one 10 ns clock. Every chain shifts
all ones and then all zeros, each for the longest chain plus four cycles. A single one then
enters chain c at cycle c of the last stretch. Every ``scan_out`` bit is compared in every cycle
with the bit shifted in one chain length earlier, inverted where the chain inverts. The single one
must also arrive after exactly the traced length. The cell models switch 0.1 ns after the clock
while the clock tree has no delay, so the simulation shows the connectivity and logic of the
chains and says nothing of their timing.

Passing run
-----------

=========  ==============  ========  ==============  ======================================  ======
Level      Chains          Clock     Partition       Length (inverting where odd)            Result
=========  ==============  ========  ==============  ======================================  ======
fdb_cache  0 to 18         clk       fdb_cache       907, and 908 on chains 9 and 18         pass
fdb_cache  19              ring_clk  fdb_cache       240                                     pass
fdb_home   0 to 24         clk       fdb_home        921 on odd chains and 0, 922 on others  pass
fdb_home   25              ring_clk  fdb_home        425                                     pass
fdb_top    20p to 20p+18   clk       u_cache p       as fdb_cache chains 0 to 18             pass
fdb_top    20p+19          ring_clk  u_cache p       240                                     pass
fdb_top    80 to 104       clk       u_home          as fdb_home chains 0 to 24              pass
fdb_top    105             ring_clk  u_home          425                                     pass
fdb_top    106 to 114      clk       fdb_top         992, and 993 on 108, 110, 112 and 114   pass
fdb_top    115             ring_clk  fdb_top         3                                       pass
=========  ==============  ========  ==============  ======================================  ======

No chain holds an extra inverter or a lock-up latch, so each chain inverts exactly when its length
is odd. The top's chains cover 102,297 scan flip-flops: 17,475 in each cache, 23,462 in home and
8,935 of its own. The top's ring chain holds only its three ``ring_clk`` scan flip-flops. The
longest chain has 993, within the plan's aim of about 1,000.

=========  ======  ============  =========
Level      Chains  Shift cycles  Wall time
=========  ======  ============  =========
fdb_cache  20      2,756         10 s
fdb_home   26      2,804         13 s
fdb_top    116     3,107         58 s
=========  ======  ============  =========

The wall times include the trace, and the whole target took 1 min 35 s with two threads.

Bad inputs
----------

``tests/cases/scan_bad_netlists.py`` writes two copies of the cache's netlist into
``build/scan/cases``. In ``cut.v`` the SI pin of the 5,000th scan flip-flop in the file moves to a
net that nothing drives. In ``swap.v`` the SI nets of the 3,000th and the 12,000th are exchanged.
Each copy was run with ``scripts/scan_shift.sh --out build/scan/cases/NAME --netlist
fdb_cache=build/scan/cases/NAME.v fdb_cache``, and both exited with 1::

    scan: fdb_cache FAIL: chain 13: undriven net scan_cut_link feeds u_mcam.g_entry[7].stored_inport[1]$_DFF_P_
    scan: fdb_cache FAIL: 262 of 17475 scan flops lie on no chain traced from scan_out
    scan: fdb_cache FAIL: chain 13 FAIL length 645: all ones: 912 wrong bits, the first at cycle 645 (x);
      all zeros: 912 wrong bits, the first at cycle 1557 (x); walking one: 287 wrong bits, the first
      at cycle 2469 (x); walking one never arrived

    scan: fdb_cache FAIL: chain 1: starts at scan_in[2], not scan_in[1]
    scan: fdb_cache FAIL: chain 2: starts at scan_in[1], not scan_in[2]
    scan: fdb_cache FAIL: chain 1 FAIL length 1026: walking one: 2 wrong bits, the first at cycle 3087 (0);
      walking one arrived after 1027 shifts
    scan: fdb_cache FAIL: chain 2 FAIL length 788: walking one: 2 wrong bits, the first at cycle 2849 (1);
      walking one arrived after 787 shifts

The swap joins the head of chain 1 to the tail of chain 2 and the other way round. Both chains
still shift ones and zeros, and only the walking one, which enters each chain in its own cycle,
shows the exchange in simulation.

Three more changes were tried by hand on copies in ``build/scan/trial`` and are not kept as cases.
With ``test_mode`` at 0, 19 of the cache's 20 chains gave x at ``scan_out``, because their
flip-flops sit behind clock gates whose enables are unknown. With chain 0's inversion and chain
1's length changed in the testbench package, both chains failed. A DLLx1 lock-up latch put into
chain 2 was traced as a latch, kept the chain's length, and passed.

Not checked
-----------

Capture, shift timing and hold are not simulated, because the models have no delays from the
kit. The shift clocks run in phase, which is enough since no chain crosses between them. The
models come from the SS Liberty, whose functions are the same at every corner.
