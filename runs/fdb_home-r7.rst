fdb_home r7 and r8: port buffers at placement
=============================================

After r6 the placement stage began to buffer every signal port (commit d6b9e7a), because
sign-off's electrical check wants a buffer between each switching port and the logic behind
it. r7 took home through detailed routing with that change and r6's scripts. r8 then dropped
the floorplan's sizing of the host output drivers (commit a025b84). The shared build folder
holds r8, built from the committed scripts, and home's views were written from its clock-tree
database.

Cause and fix
-------------

In r7 the x4 inverters that the floorplan had kept from repair still drove 64 ``host_ntf_tdata``
pins and ``host_ntf_tlast``, because the placement did not buffer a net whose driver was kept.
These nets also feed the output register's mux, so the 65 ports met logic without a buffer, the
case that the new buffers are meant to remove. Every other output got its buffer, and repair
took ``host_cmd_tready`` and ``host_ntf_tvalid`` to BUFx6f.

r8 leaves the host output drivers to the port buffers. Every host output is then driven by a
BUFx2 or BUFx3, and all of them meet their budgets after routing.

Results
-------

=======================  ================================  ================================
Stage                    r7: cells, WNS, TNS, hold         r8: cells, WNS, TNS, hold
=======================  ================================  ================================
Placement                98,934, -24.6, -27, -64.4         99,056, +27.6, 0, -64.8
Clock tree               107,658, -15.6, -1,598, -1.3      107,226, -22.0, -1,876, +0.7
Global route             116,443, -21.0, -2,353, +0.3      116,209, -26.9, -4,823, +0.3
Detailed route           116,443, -25.1, -1,983, 0.0       116,209, -24.9, -3,851, +2.5
=======================  ================================  ================================

Times are in ps. Both routes closed with no violation, no unconstrained end, open supply pin or
net without wires. The SLVT share was 13.3% (r7) and 11.9% (r8) after routing, and global
routing left 247 and 306 gcell edges over their adjusted capacity, all with free tracks. r7's
placed miss (-24.6 ps) was the H4 correction into ``p5_image`` of shard 0, which r8 met.

Every input now passes a buffer before its capture flop or its logic, and the setup misses after
routing are all at inputs. In r8, 304 ends fail:

=================================================  =====  =========
Ends                                               Count  Worst
=================================================  =====  =========
Notification output flops, behind host_ntf_tready  66     -24.9 ps
Request capture flops at the shards' pins          163    -20.6 ps
Invalidation output flops, behind inv_ready        74     -17.6 ps
Notification skid flop                             1      -1.6 ps
=================================================  =====  =========

In r6, without the port buffers, the routed home missed by -12.3 ps with a TNS of -0.17 ns,
on request capture flops and ``host_cmd_tready``. The worst path now runs from the
notification ready:

::

    host_ntf_tready (in)                       14.7  1178.5
    input71/Y (BUFx12f)                        24.1  1202.7
    remap24507/Y (OR2x6, 33 loads)             37.9  1240.6
    remap24857/Y (AO22x1)                      30.7  1271.3
    out_data[27] clock                                 1263.0  (reference register at 402.2,
    library setup time                        -16.6   1246.4    this flop at 341.0)
    slack (VIOLATED)                                    -24.9

The ready reaches the flops through three cells in 107 ps, inside home's 190 ps. The rest goes
to the 30 ps uncertainty and to the clocks: with the derates the timer takes this flop 61 ps
before the reference register, although the 65 flops lie within 10 ps of the mean arrival at
both corners (7.5 to 9.2 ps before it at the slow corner). The OR is the load enable (ready or
an empty port). Writing the register's input as a mux that the ready alone selects gave the same
netlist, because synthesis forms the enable again, and that change was not kept.

Not checked
-----------

Sign-off and its early check, finishing, flat timing with the top and a shift-mode timing of
home were not run.
