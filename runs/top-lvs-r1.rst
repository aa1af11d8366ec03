The top's LVS shorts and the placement check (top-lvs-r1)
=========================================================

The top's whole sign-off run (signoff-r1, on cache r15, home r15 and top r13) found 27 shorts in
the merged GDS, while the routing check on the partitions' LEF views passed, and its placement
check stopped in OpenROAD's ``check_placement``:

::

    ERROR placement    3 of 4 items passed, 41 s
            error legal: check_placement gave no verdict
    FAIL  lvs          6 of 7 items passed, 1850 s
            fail shorts: 27 shorts: host_hub_host_ntf_tdata_52597 to ring_out_data[5], net13406 to
                scan_in[105], host_hub_host_ntf_tdata_53602 to scan_in[43], _09572_ to _09609_ to
                _09627_ to net2941, scan_in[88] to scan_out[21] and 22 more

    RESULT 1 vector::_M_range_check: __n (which is 866) >= this->size() (which is 137)

Where the shorts are
--------------------

The report names five of the shorts. To find all of them, the top's finished DEF and each
partition's finished DEF were read with their net names in KLayout, the partition's wires within
1.5 um of its outline were placed at each instance, and every top wire that overlaps or touches
one of them was listed. A contact is a short unless the partition's wire leaves the partition
through a pin that the top joins to that same wire's net. This scratch script is not part of the
repository. It found 2,561 contacts at pins and 76 others, which join nets into exactly 27
groups, the five named ones among them.

===  ==============  =====  ==============  ======  =============================  ===================================================
No.  Partition edge  Layer  x (um)          y (um)  Top wire                       Partition wire (its top net)
===  ==============  =====  ==============  ======  =============================  ===================================================
1    u_cache0 south  M6     23.2            176.13  net6478                        scan_in[0] (net5854)
2    u_cache0 south  M6     103.3           176.20  _09243_                        ring_in_data[3] (net1660)
3    u_cache1 south  M6     258.8           176.13  _09274_                        scan_in[0] (net5866)
4    u_cache1 south  M6     333.7 to 348.9  176.13  _09118_                        scan_out[17] (net1761),
                                                                                   scan_out[6] (net1749)
5    u_cache1 south  M6     374.6 to 387.9  176.17  net2152,                       scan_out[7] (net1750),
                                                    net2167                        scan_out[9] (net1752)
6    u_cache2 south  M6     488.2           176.13  net741                         scan_in[0] (net740)
7    u_cache2 south  M6     572.1 to 609.6  176.17  _09086_,                       inv_data[35] (net4609),
                                                    _09924_                        scan_out[7] (net1772),
                                                                                   scan_out[9] (net1774)
8    u_cache2 south  M5     596.1           176.23  _09916_                        scan_out[5] (net1770)
9    u_cache3 south  M6     772.0 to 821.1  176.20  _08984_,                       ring_in_data[3] (net1050)
                                                    _08993_
10   u_cache3 south  M6     797.6           176.13  _08944_                        scan_out[14] (net1802)
11   u_cache3 south  M6     799.5 to 806.6  176.26  _08988_                        scan_out[13] (net1801),
                                                                                   scan_out[5] (net1792)
12   u_cache3 south  M6     809.5 to 830.7  176.13  _08965_,                       scan_out[17] (net1805),
                                                    _08968_                        scan_out[6] (net1793)
13   u_cache3 south  M6     868.1           176.13  _09017_                        scan_out[9] (net1796)
14   u_home north    M6     208.3 to 250.0  130.85  _09398_                        inv_data[0] (_09371_),
                                                                                   inv_data[16] (_09387_),
                                                                                   inv_data[34] (_09405_),
                                                                                   inv_data[35] (_09406_),
                                                                                   inv_data[47] (_09418_),
                                                                                   inv_data[57] (_09428_)
15   u_home north    M6     226.9 to 243.0  130.78  _09378_                        inv_data[13] (_09384_),
                                                                                   inv_data[53] (_09424_),
                                                                                   inv_data[56] (_09427_)
16   u_home north    M6     329.9 to 330.5  130.85  scan_out[24],                  req_data[98] (net2652)
                                                    scan_out[34]
17   u_home north    M6     346.8 to 394.4  130.85  _09313_                        fill_data[19] (_09310_),
                                                                                   fill_data[30] (_09321_),
                                                                                   fill_data[32] (_09323_),
                                                                                   fill_data[34] (_09325_),
                                                                                   req_data[124] (net2677),
                                                                                   req_data[145] (_10264_),
                                                                                   req_data[88] (net2644)
18   u_home north    M6     419.8           130.85  _09466_                        inv_data[128] (_09499_)
19   u_home north    M6     464.2           130.85  ring_out_data[5]               host_ntf_tdata[52] (host_hub_host_ntf_tdata_52597)
20   u_home north    M6     470.2 to 480.5  130.78  host_hub_host_cmd_tdata_45227  clk (clock_delay_home_28183_out),
                                                                                   host_ntf_tdata[40] (host_hub_host_ntf_tdata_40537)
21   u_home north    M6     481.7 to 484.6  130.85  _09482_                        host_ntf_tdata[14] (host_hub_host_ntf_tdata_14407),
                                                                                   host_ntf_tdata[21] (host_hub_host_ntf_tdata_21442)
22   u_home north    M6     488.6           130.85  scan_in[43]                    host_ntf_tdata[53] (host_hub_host_ntf_tdata_53602)
23   u_home north    M6     723.2 to 739.6  130.85  net2941,                       inv_data[201] (_09572_),
                                                    scan_in[70]                    inv_data[238] (_09609_),
                                                                                   inv_data[256] (_09627_)
24   u_home south    M6     327.9           9.25    scan_out[21]                   scan_in[8] (scan_in[88])
25   u_home south    M6     447.4 to 455.3  9.25    _09635_,                       scan_in[12] (scan_in[92])
                                                    _09636_,
                                                    _09637_,
                                                    _09638_,
                                                    _09640_,
                                                    _09641_,
                                                    _09642_,
                                                    clknet_leaf_3_ring_clk,
                                                    net6533
26   u_home south    M6     476.7           9.25    net6503                        scan_in[13] (scan_in[93])
27   u_home south    M6     902.4           9.25    net13406                       scan_in[25] (scan_in[105])
===  ==============  =====  ==============  ======  =============================  ===================================================

Every short lies on the partitions' first M6 tracks, 0.07 to 0.28 um inside an outline: the
south edges of the four caches, and both edges of home. The partitions' routers run M6 wires
along their edges from 64 nm in, and the top's M6 tracks lie 24 to 28 nm off them, so a top wire
in that band overlaps them along its length (the top's ``_09313_`` runs 57 um along home's north
edge over seven of home's wires). Short 8 is the one on M5: the top's wire ends against the end
of cache 2's own ``scan_out[5]`` wire, on the same track, 0.18 um inside the outline.

Cause
-----

The views' obstructions on M5 and M6, the partitions' pin layers, stopped 0.5 um inside the
outline, so that the top's router could reach the pins. Within that band the router saw free
tracks where the partitions have their own wires, and every one of the 27 shorts lies in it. The
suspect explains them all. The routing check reads the same views, so only the merged GDS shows
these wires.

The 261 markers of the DRC rules M6.S.1, M6.AUX.3 and V5.S.1-2-3 in signoff-r1 stand at the same
heights (y 9.2, 130.8 and 176.1 to 176.4 um), along the same partition edges, and not only
beside the host nets' double-width wires.

Fix
---

The abstract stage now covers every routing layer of a partition's view up to its top layer
(M1 to M6) whole, and opens each pin by the larger of the layer's pitch and its spacing to a
wide shape. Both are 72 nm on M5 and M6, so each M5 pin's opening is 168 nm wide and no wire of
another net fits beside the pin. The obstructions end at the outline, and the two north pins
that stand 0.2 um out of it are reached from above.

A first try opened the pins by only the minimum spacing across their track. Detailed routing
then stopped after five rounds with 5,043 violations: 2,540 M5 spacing markers between each
pin's wire and the obstruction, which the router holds to the wide spacing, and 2,468 M6 shorts
where it then reached the pins by vias from M6 through the obstruction.

The finishing stage now drops the placement regions and their groups before the database and
DEF are written, with every cell where it stands. The regions only steered placement, and the
clock trunk's and the host repeaters' cells stay where placement left them.

Both partitions' views were written again from their finished databases, and their Liberty files
came out byte for byte the same. The top was built again from its floorplan on its r13 netlist
(called top r14 in this record only; it is not fdb_top-r14 of the run table, which is the first top on the new outline). The finishing stage's change also ran the partitions' finishing stage again, which
dropped no region and wrote the same DEF, netlist and parasitics byte for byte, so their GDS
files and sign-off reports still stand.

Results
-------

``signoff run signoff/fdb_top.toml --only placement,routing,lvs``, then ``--only macros`` and
``--only drc``, on top r14 at four cores:

::

    PASS  placement    4 of 4 items passed, 30 s
            pass legal: check_placement: clean
    PASS  routing      6 of 6 items passed, 462 s
            pass shorts: 0 shorts
    FAIL  lvs          7 of 8 items passed, 1434 s
            pass shorts: 0 shorts
            pass opens: 0 of 31993 nets open
            fail pending/shorts: nothing fails under the pending row fdb_top:lvs:shorts: remove the row
    PASS  macros       11 of 11 items passed, 134 s
    FAIL  drc          3 of 4 items passed, 6760 s
            pass deck: ran 258 rules; markers in .../drc/violations.txt
            fail pending/rule/*: nothing fails under the pending row fdb_top:drc:rule/*: remove the row

The lvs check failed only on its pending row, which has been removed with the placement row.
The drc check ran on 722 of the die's 3,610 windows, drawn as in signoff-r1, and found no marker of a rule that
stock blocks do not break, so the M6 and V5 markers along the partition edges had the same cause
as the shorts. It fails only on its own pending row.

==============================  ======================  ======================
Figure                          top r13 (signoff-r1)    top r14
==============================  ======================  ======================
Placement check                 no verdict (crash)      clean
LVS shorts                      27                      0
LVS opens                       0 of 33,540             0 of 31,993
Routing check                   pass                    pass
Router violations               0                       0
Contacts with partition wires   76 (27 groups)          0
DRC markers judged              261 in 3 rules          0
Setup WNS after finishing       -5.4 ps                 +23.3 ps
Hold WNS after finishing        +7.9 ps                 +7.4 ps
Placed cells                    31,359                  29,812
Wire length                     614,267 um              612,769 um
==============================  ======================  ======================

Setup and hold are the flow's own figures at the slow corner. The new global routes changed the
repairs, so top r14 has 1,769 fewer delay cells than r13. Its worst setup end is home's
``scan_in[20]`` at +23.3 ps, and the worst host output is ``host_cmd_tready`` at +28.6 ps.
``host_ntf_tdata[2]``, which missed by 5.4 ps in r13, is not among the ten worst ends.

Not run
-------

On top r14, only placement, routing, lvs, macros and drc were run. The other sign-off checks
(among them slack, electrical and ir), the whole run with mutants and levels, flat timing, the
clock tree check, the scan shift simulation and the rev B ECO stage have not been run on it.
The lvs check was not run again after its row was removed.
