# fdb_home clock tree

set sram_clock_pin clk

# SLVT buffers up to BUFx24
# With LVT BUFx12 alone the registers' latency was about 500 ps. SLVT buffers of three sizes took
# about 80 ps off it, and the tree's 1,500 cells are a small part of the SLVT share.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# Clusters of 30 sinks within 45 um
# With 40 within 60 um one leaf net under a clock gate took 79 ps behind its buffer and set the
# skew at 70.0 ps (fdb_home-r26), and the smaller clusters gave 8 ps more setup than the larger
# on the same placement (trials clock-v1 and clock-v2).
set clock_cluster_size 30
set clock_cluster_diameter 45
set clock_max_skew 40

# Target latency
# The top's budget is 640 ps from the block pin, with about 250 ps for its trunk. Home's tree is
# the longest partition tree, from the middle of the north edge to both ends of the 1,036 um row,
# so it takes the whole 350 ps.
set clock_target_latency 350

# Hold margin against the fast corner's 4 to 6 ps loss in flat timing
set hold_margin 6

# SRAM clock pins
# Each macro gets a buffer of its own beside its clock pin, fed from the net ahead of the nearest
# leaf buffer of the register tree. Most registers near the macro pins sit behind clock gates, so
# the nearest register on an ungated leaf can lie over 100 um away, and a leaf net stretched that
# far clocked the macros up to 440 ps after their registers.
set macro_feed_lead 20
proc hang_sram_clocks {held} {
  global macro_feed_lead
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the leaf buffers of ungated registers with their roots
  set leaves {}
  foreach flop [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$flop getMaster] getName]]} continue
    set leaf [[$flop findITerm CLK] getNet]
    set name [$leaf getName]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    foreach pin [$leaf getITerms] {
      if {![$pin isOutputSignal]} continue
      set buffer [$pin getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      lassign [$buffer getLocation] x y
      lappend leaves [list $buffer [buffered_root $leaf] $x $y]
    }
  }

  # Feed a new buffer at each macro's clock pin from the nearest leaf buffer's input net
  # A buffer more than 45 um from that leaf buffer stands halfway to it instead, so that the
  # feed net and the buffer each drive half of the long wire. At the row's ends the nearest
  # leaf lies up to 108 um away. Halfway, the farthest macro came 3 ps sooner, and it still sets
  # home's skew (trials clock-h2 and clock-v1).
  set count 0
  foreach {pin root} $held {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach entry $leaves {
      lassign $entry buffer leaf_root bx by
      if {$leaf_root ne $root} continue
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} { set best $buffer; set best_distance $distance }
    }
    if {$best eq ""} { error "fdb_home clock: no leaf buffer for [[$pin getInst] getName]" }
    set feed [[$best findITerm A] getNet]
    set name "sram_clock_buffer_$count"
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    if {$best_distance > 45 * $dbu} {
      lassign [$best getLocation] bx by
      set x [expr {($x + $bx) / 2}]
      set y [expr {($y + $by) / 2}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "flow: %s clocked by %s from %s, %.1f um away" [[$pin getInst] getName] $name \
      [$feed getName] [expr {$best_distance / double($dbu)}]]
    if {$best_distance > 45 * $dbu} { lappend far $pin $buffer }
    incr count
  }

  # Feed each far macro from the net, up its leaf's branch, that clocks it nearest the registers'
  # median arrival
  # Fed from the net ahead of the nearest leaf, the four macros at the row's west end, 91 to
  # 108 um from that leaf, were home's latest sinks at 447 to 459 ps while the registers ended
  # at 434 ps (signoff-r11), and twelve trials of fixed feeds and sizes gave 64.2 ps of skew or
  # more. Here the feed net ahead of the leaf and the two nets above it are tried in turn, on
  # placement estimates, and the macro keeps the one whose arrival lies nearest a mark
  # macro_feed_lead after the median. The estimates overstate the long wires of these feeds:
  # against the registers' median, the routed macros came 15 to 20 ps earlier than estimated on
  # the net one above the leaf's, and 35 to 45 ps earlier on the net two above it, where a mark
  # at the median put three macros 37 to 46 ps before it (trial home-s1).
  if {[info exists far]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrivals [lsort -real [lmap clock_pin [all_registers -clock clk -edge_triggered -clock_pins] {
      get_property $clock_pin arrival_max_rise }]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    puts [format "flow: registers' median clock arrival %.1f ps on placement estimates" $median]
    foreach {pin buffer} $far {
      set macro_pin [get_pins [get_name [sta::find_instance [[$pin getInst] getName]]]/[[$pin getMTerm] getName]]
      lassign [$pin getAvgXY] found px py
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set tried {}
      for {set step 0} {$step < 3 && $feed ne "NULL"} {incr step} {
        set driver ""
        foreach other [$feed getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} break
        lassign [$driver getLocation] dx dy
        set x $px
        set y $py
        if {abs($dx - $px) + abs($dy - $py) > 45 * $dbu} {
          set x [expr {($px + $dx) / 2}]
          set y [expr {($py + $dy) / 2}]
        }
        $input disconnect
        $input connect $feed
        $buffer setLocation $x $y
        estimate_parasitics -placement
        set arrival [get_property $macro_pin arrival_max_rise]
        lappend tried [list [expr {abs($arrival - $median - $macro_feed_lead)}] $feed $x $y $arrival]
        set above [$driver findITerm A]
        if {$above eq "NULL"} break
        set feed [$above getNet]
      }
      lassign [lindex [lsort -real -index 0 $tried] 0] miss feed x y arrival
      $input disconnect
      $input connect $feed
      $buffer setLocation $x $y
      puts [format "flow: %s fed from %s at %.1f ps, of %s" [[$pin getInst] getName] [$feed getName] $arrival \
        [join [lmap entry $tried { format "%s %.1f" [[lindex $entry 1] getName] [lindex $entry 4] }] ", "]]
    }
  }
  return {}
}

# Host output registers on a branch of their own
# The notification output flops stand at the middle of home's north edge, and the top's repeater
# chain from there to the block's edge takes most of the 476 ps that the specification's 50%
# leaves. Their leaves clocked them about 40 ps after the mean of home's registers (run
# fdb_home-r16), which the top's path missed by up to 37 ps (fdb_top-r14). A branch of two
# buffers of their own, fed from the net two buffers above their leaf, keeps the tree's depth
# but drives only them. Fed through one buffer they came about 45 ps early (fdb_home-r20), and
# host_ntf_tready, which loads the same flops across the same repeater chain, then missed by
# 18.6 ps, so the sum of the two paths, which the chain's length fixes, is shared between them.
set host_clock_stages 2
proc adjust_clock_sinks {} {
  global host_clock_stages
  set block [ord::get_db_block]

  # Find the flops behind the host outputs, through buffers and inverters, and the flop that
  # drives host_cmd_tready's gate beside its reset synchronizer
  set flops {}
  foreach port [$block getBTerms] {
    if {![string match host_* [$port getName]] || [$port getIoType] ne "OUTPUT"} continue
    set net [$port getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend flops $inst
        break
      }
      if {![regexp {^(BUF|INV)} $master]} {
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          foreach pin [[$input getNet] getITerms] {
            set source [$pin getInst]
            if {[$pin isOutputSignal] && [regexp {^(SDF|DFF)} [[$source getMaster] getName]]
                && ![string match *_sync* [$source getName]]} {
              lappend flops $source
            }
          }
        }
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  if {![llength $flops]} { error "fdb_home clock: no flops behind the host outputs" }

  # Walk up the tree from the first flop's leaf
  set net [[[lindex $flops 0] findITerm CLK] getNet]
  set leaf [$net getName]
  for {set stage 0} {$stage < $host_clock_stages} {incr stage} {
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "fdb_home clock: the tree above $leaf ends after $stage buffers"
    }
    set net [[$driver findITerm A] getNet]
  }

  # Clock the flops through two buffers of their own at their centre
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  foreach stage {1 2} master {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] host_clock_buffer_$stage]
    set clock [odb::dbNet_create $block host_clock_$stage]
    $clock setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $clock
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $clock
  }
  foreach flop $flops { [$flop findITerm CLK] connect $clock }
  puts "flow: [llength $flops] host output flops clocked through host_clock_buffer_1 and _2, from the net $host_clock_stages buffers above their leaf $leaf"

  # Give the host output flops the SLVT cell
  # The LVT scan flop took 70 ps from clock to QN, and its SLVT twin, with the same footprint and
  # pins, reached host_ntf_tdata[42] 17 ps sooner (fdb_home-r24), which the top's notification
  # outputs missed by 17.8 ps in the flow (fdb_top-r23). Hold repair follows.
  set swapped 0
  foreach flop $flops {
    if {[regexp {^(SDFH.*_ASAP7_75t_)(L|R)$} [[$flop getMaster] getName] -> stem]} {
      $flop swapMaster [[ord::get_db] findMaster ${stem}SL]
      incr swapped
    }
  }
  puts "flow: $swapped host output flops made SLVT"

  # Clock the host command capture flops on a leaf of their own
  # They sat on one of home's earliest leaves, and in flat timing the top's repeater chain into
  # them missed by 10.9 ps against the top's reference register (fdb_top-r23). A buffer of their
  # own, fed from the net above that leaf, clocks them later. Fed from the leaf itself, it put
  # them 46 ps after home's median, the latest of its sinks (trial clock-h1).
  set captures {}
  foreach port [$block getBTerms] {
    if {![string match host_cmd_* [$port getName]] || [$port getIoType] ne "INPUT"} continue
    set net [$port getNet]
    while {$net ne "NULL"} {
      set next "NULL"
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master] && [[$pin getMTerm] getName] eq "D"} {
          lappend captures $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  if {![llength $captures]} { error "fdb_home clock: no flops behind the host command inputs" }
  set leaf [[[lindex $captures 0] findITerm CLK] getNet]
  set feed ""
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set feed [[[$pin getInst] findITerm A] getNet]
    }
  }
  if {$feed eq ""} { error "fdb_home clock: no buffer drives the capture flops' leaf [$leaf getName]" }
  set sum_x 0
  set sum_y 0
  foreach flop $captures {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] host_input_clock_buffer]
  set clock [odb::dbNet_create $block host_input_clock]
  $clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock
  $buffer setLocation [expr {$sum_x / [llength $captures]}] [expr {$sum_y / [llength $captures]}]
  $buffer setPlacementStatus PLACED
  foreach flop $captures { [$flop findITerm CLK] connect $clock }
  puts "flow: [llength $captures] host command capture flops clocked through host_input_clock_buffer from [$feed getName], the net above their leaf [$leaf getName]"
}
