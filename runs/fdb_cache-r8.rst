fdb_cache r8: timing on extracted wires
=======================================

The router's extraction does not reach its timer: after ``extract_parasitics`` the timer sees
no wires until ``write_spef`` and ``read_spef`` bring them. The route and
finishing stages of r4 to r7 therefore reported slacks without wire delay, at both ends of
every clock and data net. On r7's layout that showed 1,213 hold misses of up to 27.8 ps on SRAM
inputs, which a hold repair after routing then treated on global-route estimates (433 delay
cells added, commit 05aba65). The stages now write the extraction to a SPEF file and read it
back before they time. The router's notes in the tools folder quote the message.

==========================================  ================  ==============
r7's routed layout                          Without wires     Extracted
==========================================  ================  ==============
Setup WNS, slow corner, ps                  +78.7             +24.5
Hold WNS, both corners, ps                  -27.8             +3.4
Hold endpoints that miss                    1,213             0
==========================================  ================  ==============

With the wires read, r7 needs no hold repair after routing, and the route stage skips it. The
repair stays in the stage for layouts whose extracted hold misses.

Not checked
-----------

The slacks of r4 to r6 after routing were never taken on extracted wires. Sign-off has not
been run.
