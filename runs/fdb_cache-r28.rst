The cache at 62% with refreshes out of the admission (fdb_cache-r25 to fdb_cache-r28)
====================================================================================

These runs lay out the cache whose admission no longer reserves side-queue room for refreshes,
in an outline sized at 62% again: 250 x 174.15 um, 43,538 um², 629 rows. The synthesized cells
came to 10,735 um², 28 um² less than with the 20-entry reservation for refreshes. Flow figures
are the flow's own, at the slow corner on its extracted wires, after the finishing stage.

=============  =================================================  ========  ========  ======
Run            Change                                             Setup     Hold      Cells
=============  =================================================  ========  ========  ======
fdb_cache-r25  62% outline, new RTL                               +0.1 ps   +0.4 ps   79,578
fdb_cache-r26  route stage takes back the hold buffers on every   +0.7 ps   +0.4 ps   79,564
               setup path under 5 ps, not only failing ones
fdb_cache-r27  and goes on with further rounds while setup stays  +5.1 ps   +0.4 ps   79,562
               under 5 ps
fdb_cache-r28  and repairs hold again after the slew repair       +4.9 ps   +10.0 ps  79,574
=============  =================================================  ========  ========  ======

Causes
------

- In fdb_cache-r25 the pipe, fill and invalidation inputs set the worst setup paths, 0.1 to
  0.7 ps, while the same inputs kept 32 to 41 ps of hold slack at the fast corner (a probe with
  the flow's constraints: ``pipe_req_da[75]`` +0.5 ps setup and +41.2 ps hold, ``fill_data[7]``
  +0.7 ps and +32.1 ps). Their hold buffers had been stacked on estimated wires before routing,
  and the route stage only took back the buffers on failing paths. Taking back those on every
  path under the 5 ps that the stage aims at removed 318 in the first round and 18 and 3 in the
  next; ``pipe_req_da[75]`` then kept +21.2 ps.
- The route stage's slew repair runs after its hold repair. In every run it resized two drivers
  on the install data paths, and ``u_install.write_data[177]`` into lane 1's low SRAM kept
  0.4 ps of hold in the flow. A sign-off run of fdb_cache-r27 in the working build (not a
  record of a commit) read it at -3.8 ps at the fast corner, the only failing check apart from
  the testbench's reach into the design (see below)::

      FAIL  slack        40 of 42 items passed, 1432 s
          fail hold/func/FF: -0.003767 ns (at least 0), u_install.write_data[177]$_DFFE_PP_/QN to
          g_lane[1].u_lane.u_sram_low.u_macro/wd_in[177]

  The route stage now repairs hold once more after the slew repair, against the 6 ps margin,
  and checks slew again after it (22 nets touched, no slew violation left).

The same sign-off run failed its design check on the first version of the testbench's
``age_rate`` run, which watched the caches' request and invalidation ports by hierarchical
references (24 places). The run now observes only the top's ports and the ring counters.

The route stage's new steps leave home unchanged: fdb_home-r28 was built again after each
change and came out with the same 110,909 cells, +6.6 ps setup and +7.2 ps hold.

Rev B's cache
-------------

Rev B's ECO takes the hold buffers off the pipe request inputs and repairs hold again on those
nets. Against rev B's 62% input budget it left ``pipe_req_sa[8]`` 0.9 ps short on fdb_cache-r25
(revb-r10), and 1.1 ps short with the ECO's hold margin at 0 (revb-r11): the fast corner needs
about 70 ps on those inputs, and the repair's HB3 and HB4 cells give about three times as much at
the slow corner. Rev B's top leaves 55% outside the block and takes about 45 ps for its port
buffer and the wire across the north margin, 59.7% in all, so the cache's rev B constraints now
take the request inputs at 61%. On fdb_cache-r28 rev B's cache comes out at +4.1 ps setup and
+10.0 ps hold, with 1,267 cells added, removed or resized (1.59% of 79,574) and every clock
tree cell unchanged (revb-r14).

Global routing of fdb_cache-r28 overflows by 54 tracks on 53 gcell edges, and detailed routing
ends with no violation. Not run on these layouts: the cache's sign-off from a commit.
