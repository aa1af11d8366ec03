fdb_cache r5 and r6: routing over and between the SRAM columns
================================================================

Both runs use r3's RTL (commit e55471d). In r4 the detailed router left 209 violations over
the inner SRAM columns. Over a macro only M5 and M6 are free, and M6 is the only horizontal
layer there, so every wire between a lane's channel and the middle that crossed a column ran
on M6 between supply straps placed every 5.4 um.

r5 put the M5 and M6 straps every 10.8 um (three pairs still cross each macro's M4 supply
pins) and narrowed the outer channels to 20 um, which widened the middle to about 48 um. The
global route improved, but 187 violations were left, again on M6 over
``g_lane[1].u_lane.u_sram_high`` (70 shorts on M6, 26 cut spacing faults on V5, 24
end-of-line keep-out faults on M6 and 67 others), and extraction refused the layout because
of its 140 shorted places.

r6 opened a 16 um channel between the upper and lower SRAM rows, so that those wires can
cross the columns on M2 to M6 between the macros. The router then closed all but four markers,
which lay on the clk and rst_n pins: these had been placed at the middle of the north edge,
half a track off the M5 grid (two off-track pin shapes on M5 at x = 112.49 and 113.50 um, each
with a tie marker).

========================================  =============  =============  =============
Figure                                    r4             r5             r6
========================================  =============  =============  =============
Supply straps, M5 and M6                  5.4 um         10.8 um        10.8 um
Channel between SRAM rows                 4.3 um         4.3 um         16 um
Die share over routing capacity           21%            14%            14%
Setup WNS at placement, ps                -10.9          +51.7          +10.9
Setup WNS / TNS after global route, ps    -22.2 / -95    -28.8 / -330   -10.9 / -63
Hold WNS after global route, ps           -7.6           +6.2           +6.4
Cells after global route                  127,808        128,722        127,924
Router violations                         209            187            4
========================================  =============  =============  =============

The route stage also reported setup +80.2 ps and hold -48.6 ps (fast corner, SRAM inputs of
``g_lane[0].u_lane.u_sram_low``, whose clock read 53 ps late). Those figures carry no wires:
the router's extraction reaches the timer only through a SPEF file, which r8 found, so they
say nothing about r6's layout. The SRAM clock pins now join the leaf net whose buffer stands
nearest, which keeps their wires short whatever the timing showed, and the clock and reset
pins sit on M5 tracks. r7 checks both.

Not checked
-----------

The global-route figures use estimated wires, and the routed layouts of r5 and r6 were never
timed on their extracted wires. Fill, the finishing stage and sign-off were not run on them.
