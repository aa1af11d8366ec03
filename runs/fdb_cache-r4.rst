fdb_cache r4: first global and detailed route
==============================================

This run took r3's RTL (commit e55471d) on through global and detailed routing. The first
global route, on r3's placement, left 29% of the die over the capacity that detailed routing
can fill, with the tightest spot at the pin edge of lane 1's upper SRAM (59.3, 140.2 um), where
lanes 0 and 1 faced each other across a 24 um channel. Setup after the repair at global route
was -281 ps on the install register ``u_install.set``, through an INVx3 that drove a detoured
net with 412 ps of delay.

Two changes followed before r4 was placed again:

* The SRAM columns now all face inward (MY, MY, R0, R0). Lanes 0 and 3 each get a channel of
  their own beside the die edge, and lanes 1 and 2 share the 40 um middle with the miss CAM.
* Global placement aims at a density of 0.64 instead of 0.70 and is routability-driven. At
  0.70 the cells left the core's corners empty and crowded the middle.

=======================================  ====================  ====================
Figure                                   r3 placement          r4
=======================================  ====================  ====================
Die share over routing capacity          29%                   21%
Tightest spot                            143% (59.3, 140.2)    135% (90.1, 88.9)
Setup WNS at placement, ps               +45.1                 -10.9
Setup WNS after the tree, ps             +19.3                 +12.8
Setup WNS / TNS after global route, ps   -281.1 / -4,107       -22.2 / -94.9
Hold WNS after global route, ps          +6.2                  -7.6
Cells after global route                 129,317               127,808
SLVT share after global route            8.9%                  10.3%
=======================================  ====================  ====================

Detailed routing then stopped after 8 rounds with 209 violations, because their count no
longer fell. The router named ``g_lane[2].u_lane.u_sram_low`` as the macro under most of them.

================================  =======
Violation, layer                  Count
================================  =======
Short, M6                         109
Cut spacing, V5                   45
End-of-line keep-out, M6          12
End-of-line spacing, M6           7
End-of-line keep-out, M5          6
Metal spacing, M6                 6
Others (V4, M3, M5)               24
================================  =======

All of them lie between x = 80 and 140 um and y = 80 and 160 um, over the inner SRAM columns,
where the wires that leave lanes 1 and 2's pins cross the macros on M5 and M6 between supply
straps every 5.4 um. The route stage also reported timing without parasitics (setup +80.0 ps,
hold -43.2 ps on ``fill_data`` and scan inputs), which says nothing: it now extracts before
reporting. r5 thins the straps and widens the middle channel.

Not checked
-----------

No extraction, fill or sign-off was run on r4's routed database.
