# fdb_top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, M6 and M7, supply pins on M7 along their whole length
# M7 straps cross the whole die and land on the partitions' M6 supply pins. M5 and M7 both run
# north to south, so M6 straps join them: three in the cell band and one in each of the north
# and south margins, where the M5 straps would otherwise float. The rest of the strip keeps M4
# and M6 free for the buses.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set band_pitch [expr {($band_y1 - $band_y0) / 3}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch \
  -offset [expr {$band_y0 - $core_margin + $band_pitch / 2 - 0.3}] -number_of_straps 3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {($home_y - $macro_halo - $core_margin) / 2 - 0.3}] -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {($cache_y + $cache_height + $macro_halo + $die_height - $core_margin) / 2 - $core_margin - 0.3}] -number_of_straps 1

# M7 straps at one 24th of the cache step, so that every partition's centre falls in the middle
# of the same gap between pairs
set m7_pitch [expr {$cache_step / 24}]
set m7_pair 1.408
set partition_centres {}
for {set pipe 0} {$pipe < 4} {incr pipe} {
  lappend partition_centres [expr {$partition_x + $pipe * $cache_step + $cache_width / 2}]
}
lappend partition_centres [expr {$partition_x + $home_width / 2}]
set first_centre [lindex $partition_centres 0]
# The offset places the first strap's centre line, not its edge
set m7_offset [expr {fmod($first_centre - $core_margin - ($m7_pitch + $m7_pair) / 2 + 0.272, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_pitch -offset $m7_offset

# A VSS and a VDD strap over each partition's centre
# Sign-off's drop analysis feeds a partition's whole current into each of its M6 supply pins at
# the partition's centre. Straps of 0.608 um, the widest odd multiple of the M7 width under the
# deck's 0.64 um, stand 0.048 um either side of that point, so each pin's current meets a via
# array at once instead of crossing up to 5.4 um of 0.288 um M6.
foreach centre $partition_centres {
  add_pdn_stripe -grid core -layer M7 -width 0.608 -spacing 0.096 -pitch $m7_pitch \
    -offset [expr {$centre - 0.352 - $core_margin}] -number_of_straps 1
  puts [format "flow: supply pair over the partition centre at x %.3f um" $centre]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at pdngen's pitch stand 34 nm apart, and the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Partitions: join their M6 supply pins to the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {fdb_cache fdb_home}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
