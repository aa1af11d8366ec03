Global-route overflow at the top (trials t4 and t5 on fdb_top-r18)
==================================================================

The top's global route ends with 1,427 tracks of overflow on 1,391 gcell edges (fdb_top-r18), and
its detailed route ends with no violation. The router stops once every edge over its adjusted
capacity still has free tracks::

    [INFO GRT-9038] Overflow: 1427 tracks on 1391 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 1391 gcell edges exceed the adjusted capacity by 1427 tracks; all have free tracks.
    M2  1524590  211842  13.90%  2 / 0 / 822
    M4  2340307  385923  16.49%  2 / 0 / 395
    M6  1581872  302029  19.09%  2 / 0 / 206
    Tightest area (419.5, 142.5) (421.8, 144.8) um: 102% of what detailed routing can fill

Map
---

Every congested edge is horizontal, 1 to 3 tracks over, and all lie in the band of the top's own
cells (y from 120 to 160 um). By x, the congestion of the report counts 2 to 24 outside the
middle and 97, 125 and 124 in the 50 um columns from x = 400 to 550 um, where home's host pins, the
host hub cells and the network logic that serves all four caches meet. M2 carries more than half,
against its adjustment of 50%; M4 to M6 are adjusted by 15%.

Trials
------

=========================================================  ============  ===============  =========
Run                                                        Overflow      Tightest area    Flow WNS
=========================================================  ============  ===============  =========
fdb_top-r18                                                1,427 tracks  102%             -17.4 ps
t4: r18 with the congestion rounds set to 50               1,427 tracks  102%             -17.4 ps
t5: r18 placed again at a density of 0.40 instead of 0.60  1,713 tracks  99%              -35.4 ps
=========================================================  ============  ===============  =========

Setting the rounds (t4) changed nothing: the router ends on the same rule. Spreading the band's
cells (t5) moved the tightest spot to x = 570 um and raised the overflow, since the wires of the
spread cells grew longer across the same cut. The trials of host-streams-r2, which changed only
the host nets' spacing or layers, ended with 15, 24 and 1,762 tracks, the first two only because
their rules left edges short of tracks and the router went on for 50 rounds.

The taller host regions of fdb_top-r19 (host-streams-r2) take 32 of the band's rows instead of
15, and the overflow rose to 1,970 tracks on the same kind of edges, with the detailed route again
closing without a violation.

Result
------

The overflow stays, against the adjustment and not against the tracks, and the detailed route
closes without a violation at every level. The remaining cause is the horizontal demand through
the band's middle, which no setting tried here lowered. It is listed in the README.
