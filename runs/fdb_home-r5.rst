fdb_home r5: unloaded request bits, chain input hold and kept drivers
=====================================================================

This run repeated r4 with three changes, and showed where the SLVT share can run away.

Cause and fix
-------------

Eight ``req_data`` pins (bits 14 and 15 of each shard, ``key[1:0]``, which the shard's index
already gives) have no load, and r4 counted them as unconstrained ends from the clock tree on.
Their budget now counts from the clock alone (commit 90b0803), and none is left.

r4 gave the scan inputs -30 ps, after the cache's reasoning that the top balances its branch
means to within 20 ps. That reasoning does not bound home's chain inputs. In the top's routed
r4, ``scan_in[57]`` missed hold by 25.1 ps at the fast corner, and home's own timing of the
database under that route kept 26.7 ps on the same chain input (``scan_in[9]``) with a budget of
0, so the data arrived about 52 ps earlier than home's budget allows. Sign-off keeps 0, and the
flow repairs the chain inputs against 60 ps early (commit 6b53e42). After routing the closest
chain input keeps 28.9 ps.

Timing repair had taken r4's x4 host output drivers back to x1, so the floorplan now marks them
to be kept (commit 6c912fe). Every host output met after routing, the closest being
``host_cmd_tready`` (+2.6 ps), whose AOI21x1 has no larger size.

Results
-------

=======================  ========  =========  =========  ==========  =========  =====  ===
Stage                    Cells     Area, um2  Setup WNS  Setup TNS   Hold WNS   SLVT   DRC
=======================  ========  =========  =========  ==========  =========  =====  ===
Placement                98,394    67,525     +22.4 ps   0           -31.6 ps   8.4%
Clock tree               105,963   68,570     -19.6 ps   -1.7 ns     -0.3 ps    27.3%
Global route             116,650   69,251     -24.7 ps   -4.5 ns     -7.5 ps    22.8%
Detailed route           119,816   69,435     -25.9 ps   -3.4 ns     +4.6 ps    22.2%
=======================  ========  =========  =========  ==========  =========  =====  ===

The placed hold figure counts the chain inputs' 60 ps before the tree and hold repair. The
route closed with no violation, and its misses are again the request capture flops of shard 2
(-25.9 ps).

At the clock tree 27.3% of the cells were SLVT, over the specification's 25%. The setup repair
started from 70 failing ends, the worst on ``scan_out[5]`` (-27.9 ps), and resized 16,091
cells, 13,537 of them to another threshold voltage. The clock tree stage run again on the same
placement without the kept drivers, and again without the chain input budget, gave the same
13,537 swaps, so neither change caused it.

``scan_out[5]`` stood at x 448 um and ``scan_in[5]`` at x 930 um. The chains are stitched in
columns ordered by their scan_in pins, so chain 5 ended about 480 um from its scan_out. r6
places each chain's two pins together.

Not checked
-----------

Sign-off, finishing and flat timing with the top were not run.
