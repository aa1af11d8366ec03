flat_timing r3: flat timing and clock tree on the signed-off databases
=====================================================================

This run repeats flat_timing-r2 on the databases that went through the whole sign-off runs
(cache r15, home r15, top r13), with ``make -k flat-timing clock-tree`` on 2026-12-21 at commit
c722b6b. The flat design holds 477,461 cells.

Slack
-----

=======  =====  =========  =========  ==========  ========  ========  =========  ======
Corner   Mode   Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends  Result
=======  =====  =========  =========  ==========  ========  ========  =========  ======
slow     func   -1.9 ps    -2.0 ps    2           28.1 ps   0         0          FAIL
slow     shift  4241.6 ps  0          0           28.1 ps   0         0          pass
fast     func   115.5 ps   0          0           +2.0 ps   0         0          pass
fast     shift  4639.5 ps  0          0           +2.0 ps   0         0          pass
=======  =====  =========  =========  ==========  ========  ========  =========  ======

The fast corner's hold miss of r2 at home's ring inputs is gone, since the flow now repairs them
against data 20 ps early. The home SRAM write-data miss of r2 is gone too. The two remaining
setup misses run from the top's scan ports into home's chain inputs in functional mode::

    -1.9  scan_in[100] -> u_home/g_shard[3].u_shard.g_column[0].word[5]$_DFF_P_/SI
    -0.1  scan_in[96] -> u_home/g_shard[2].u_shard.g_buffer[1].u_buffer.g_data_entry[2].code_q[12]$_DFF_P_/SI

Home's flow repairs the hold of these inputs against data 60 ps early, and the delay cells that
this adds cost the setup side; the top's own sign-off, on home's view, passes them.

Clock tree
----------

=========  ===========  ========  =============  =============  ==========  ======
Clock      Scope        Sinks     Insertion, SS  Skew, SS       Skew, FF    Result
=========  ===========  ========  =============  =============  ==========  ======
clk        block        101,019   457.9-550.9    93.0 ps        75.2 ps     pass
clk        each cache   17,249    495.1-542.6    47.6 ps        35.0 ps     pass
clk        home         23,089    496.7-550.9    54.2 ps        49.1 ps     pass
ring_clk   block        1,400     505.0-562.9    57.9 ps        35.2 ps     pass
=========  ===========  ========  =============  =============  ==========  ======

Insertion is counted from the clk pin to every register and SRAM clock pin with the constraint
file's 5% derate, against the specification's 640 ps; the top's own registers are held to the
insertion limit alone. Not run here: the bad inputs, which flat_timing-r1 covers.
