fdb_cache r7: a clean route
===========================

This run used r3's RTL (commit e55471d) with the clock and reset pins on M5 tracks and each
SRAM clock pin on the leaf net whose buffer stands nearest to it (6 to 17 um). The detailed
router finished with no violations. The stages behind the tree now read the constraints again
once the wires are estimated or extracted, because the port budgets count from the register
nearest the mean clock arrival, which the SDC picks as it is read.

The route stage first timed the layout without wires, as r8 explains, and reported hold
misses on SRAM inputs and ports. The figures below come from the same routed database timed
again on its extracted wires through a SPEF file.

=========================================  =========
Figure (slow corner setup, both corners    Value
for hold, derates on)
=========================================  =========
Setup WNS at placement, ideal clocks, ps   +36.9
Setup WNS after the tree, ps               +3.0
Hold WNS after the tree, ps                +7.0
Setup WNS / TNS after global route, ps     -14.3 / -83.4
Router violations                          0
Setup WNS after routing, extracted, ps     +24.5
Setup TNS after routing, ps                0
Hold WNS after routing, extracted, ps      +3.4
Cells after placement (scan, repair)       108,327
Cells after the tree and hold repair       122,048
Cells after routing                        127,274
HB delay cells after routing               14,117
SLVT share after routing                   8.2%
Utilization after routing                  63%
Die                                        225 x 230 um
clk insertion, slow corner, derated        481 ps
=========================================  =========

::

    flow: hold on extracted wires 3.4 ps
    flow: route: cells 127274, flops 23031, scan_flops 23027, delay_cells 14117,
      slvt_cells 10422, slvt_share 8.2%, setup_wns 24.5, setup_tns 0.0, hold_wns 3.4

Filling and the finishing stage then gave the same slacks and wrote the netlist, DEF and SPEF.

Not checked
-----------

Sign-off has not been run on this database. The flow's constraints leave the test pins free,
so shift mode has not been timed with its own 10 ns clocks. The clk insertion stays over the
350 ps that the top's budget leaves a partition.
