# Revision 1.1 ECO on the routed 1.0 database

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set parasitics $::env(ECO11_PARASITICS)
set hold_margin $::env(ECO11_HOLD_MARGIN)
set gated_demo [expr {[info exists ::env(ECO11_GATED_DEMO)] && $::env(ECO11_GATED_DEMO) eq "1"}]
set start [clock seconds]

# Read the libraries, the routed 1.0 database and sign-off's parasitics of it
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(ECO11_INPUT)
read_spef -name ss $parasitics/ss_100C_1v60.spef
read_spef -name ff $parasitics/ff_n40C_1v95.spef
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
foreach mode {shift func} {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef ss
  define_scene ${mode}_ff -mode $mode -liberty $::env(FAST_LIB_FILES) -spef ff
  source constraints/$mode.sdc
}

set db [ord::get_db]
set block [ord::get_db_block]

# Names in the database carry escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the 1.0 database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the 1.0 database"
  }
  return $net
}

# Net on a pin of a 1.0 register or cell
proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# Note every 1.0 cell with its master and place, to prove afterwards that none moved or went
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
puts "ECO: [dict size $start_cells] cells in the 1.0 database, fillers aside"

# Signals of 1.0 that the new logic reads
set q [dict create]
foreach bit {0 1 2 3 4 5 6 7 8} {
  dict set q cycle$bit [find_net "u_sched.cycle\[$bit\]"]
}
foreach bit {0 1 2 3 4 5 6} {
  dict set q tag_pos$bit [find_net "u_sched.tag_pos\[$bit\]"]
}
foreach name {valid_c dir_c mask_c band_c tag_valid tag_dir tag_band} {
  dict set q $name [find_net "u_sched.$name"]
}
foreach bit {0 1 2 3 4 5 6 7} {
  dict set q address$bit [find_net "u_ring.byte_delay\[0\]\[$bit\]"]
  dict set q commit_address$bit [find_net "u_ring.byte_delay\[2\]\[$bit\]"]
}
foreach name {in_valid served write_packet} {
  dict set q $name [find_net "u_ring.$name"]
}
dict set q position0 [find_net "u_ring.position\[0\]"]
dict set q position1 [find_net "u_ring.position\[1\]"]
dict set q commit [find_net "u_ring.u_commit_sync.stage\[1\]"]
dict set q status_valid [find_net "u_ring.u_status_sync.target_valid"]
foreach bit {0 1 4 5} {
  dict set q status_copy$bit [find_net "u_ring.u_status_sync.target_data\[$bit\]"]
}
dict set q request [find_net "u_ring.u_status_sync.request"]
dict set q acknowledge_seen [find_net "u_ring.u_status_sync.u_acknowledge_sync.stage\[1\]"]
foreach bit {0 1} {
  dict set q overrun_flag$bit [find_net "u_ring.overrun_flags\[$bit\]"]
}

# The slot descriptor's band as the tag stage reads it, on the D pin of tag_band
dict set q tag_slot_band [pin_net {u_sched.tag_band$_DFF_P_} D]

# Inputs of 1.0 registers that the ECO rewires, kept as inputs of the new logic
set rewired [dict create \
  read_low0 {u_ring.read_low[0]$_DFF_P_} \
  read_low1 {u_ring.read_low[1]$_DFF_P_} \
  overrun_flag_next0 {u_ring.overrun_flags[0]$_DFF_PP0_} \
  overrun_flag_next1 {u_ring.overrun_flags[1]$_DFF_PP0_} \
  snapshot_next4 {u_ring.u_status_sync.snapshot[4]$_DFFE_PP0P_} \
  snapshot_next5 {u_ring.u_status_sync.snapshot[5]$_DFFE_PP0P_}]
dict for {key inst_name} $rewired {
  dict set q $key [pin_net $inst_name D]
}

# Resets of the units that gain registers: the reset pins of 1.0 registers of the same unit and reset.
# Each new register takes the nearest of these nets whose loads still have a fast edge.
set reset_sources [dict create \
  sched {u_sched.*} \
  ring_core {u_ring.overrun_seen* u_ring.u_status_sync.request* u_ring.u_status_sync.snapshot*
    u_ring.u_status_sync.u_acknowledge_sync.* {u_ring.hist_re$*} u_ring.hist_raddr* {u_ring.hist_answer[[]*}
    u_ring.hist_answer_ready*} \
  ring {u_ring.overrun_flags* u_ring.u_status_sync.target_* u_ring.u_status_sync.u_request_sync.*
    u_ring.u_commit_sync.* u_ring.hist_address* u_ring.hist_done* u_ring.hist_pending*}]
set reset_nets [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict for {unit patterns} $reset_sources {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set reset_nets $unit [$iterm getNet] 1
      }
    }
  }
}
dict for {unit patterns} $reset_sources {
  if {![dict exists $reset_nets $unit]} {
    error "ECO: no reset net of $unit"
  }
  puts "ECO: [dict size [dict get $reset_nets $unit]] reset nets of $unit"
}

# New cells: instance, master, {pin signal ...}. A signal is a 1.0 net of the table above, a new
# net (n_*), a new register's output (q_*), a reset (reset_*) or the clock (clock_core, clock_ring).
# The registers take the names that synthesis gives the patched RTL.
set cells {
  eco11_slot_low        or4_1   {A cycle0 B cycle1 C cycle2 D cycle3 X n_slot_low}
  eco11_slot_middle     or3_1   {A cycle4 B cycle5 C cycle6 X n_slot_middle}
  eco11_slot_l1         and4bb_1 {A_N n_slot_low B_N n_slot_middle C cycle7 D cycle8 X n_inverse_start_l1}
  eco11_slot_l5         nor4b_1 {A n_slot_low B n_slot_middle C cycle8 D_N cycle7 Y n_inverse_start_l5}
  eco11_hit_l1          and4b_1 {A_N band_c B valid_c C dir_c D mask_c X n_hit_l1}
  eco11_hit_l5          and4_1  {A valid_c B dir_c C mask_c D band_c X n_hit_l5}
  eco11_notched_next_l1 o21ba_1 {A1 q_notched_l1 A2 n_hit_l1 B1_N n_inverse_start_l1 X n_notched_next_l1}
  eco11_notched_next_l5 o21ba_1 {A1 q_notched_l5 A2 n_hit_l5 B1_N n_inverse_start_l5 X n_notched_next_l5}
  {u_sched.inverse_notched[0]$_DFFE_PP0P_} dfrtp_1 {D n_notched_next_l1 CLK clock_core RESET_B reset_sched Q q_notched_l1}
  {u_sched.inverse_notched[1]$_DFFE_PP0P_} dfrtp_1 {D n_notched_next_l5 CLK clock_core RESET_B reset_sched Q q_notched_l5}
  eco11_tag_notched     mux2_1  {A0 q_notched_l1 A1 q_notched_l5 S tag_slot_band X n_tag_notched_next}
  {u_sched.tag_notched$_DFF_P_} dfxtp_1 {D n_tag_notched_next CLK clock_core Q q_tag_notched}
  eco11_last_low        and4_1  {A tag_pos0 B tag_pos1 C tag_pos2 D tag_pos3 X n_last_low}
  eco11_last_high       and3_1  {A tag_pos4 B tag_pos5 C tag_pos6 X n_last_high}
  eco11_last_result     and4_1  {A n_last_low B n_last_high C tag_valid D tag_dir X n_last_result}
  eco11_excised_l1      and3b_1 {A_N tag_band B n_last_result C q_tag_notched X n_excised_l1}
  eco11_excised_l5      and3_1  {A n_last_result B q_tag_notched C tag_band X n_excised_l5}

  eco11_status_busy     or2_1   {A request B acknowledge_seen X n_status_busy}
  eco11_pending_l1      or2_1   {A q_seen_l1 B n_excised_l1 X n_pending_l1}
  eco11_pending_l5      or2_1   {A q_seen_l5 B n_excised_l5 X n_pending_l5}
  eco11_seen_next_l1    and2_1  {A n_status_busy B n_pending_l1 X n_seen_next_l1}
  eco11_seen_next_l5    and2_1  {A n_status_busy B n_pending_l5 X n_seen_next_l5}
  {u_ring.overrun_seen[2]$_DFF_PP0_} dfrtp_1 {D n_seen_next_l1 CLK clock_core RESET_B reset_ring_core Q q_seen_l1}
  {u_ring.overrun_seen[3]$_DFF_PP0_} dfrtp_1 {D n_seen_next_l5 CLK clock_core RESET_B reset_ring_core Q q_seen_l5}
  eco11_snapshot_load_l1 and2b_1 {A_N n_status_busy B n_pending_l1 X n_snapshot_load_l1}
  eco11_snapshot_load_l5 and2b_1 {A_N n_status_busy B n_pending_l5 X n_snapshot_load_l5}
  eco11_snapshot_next_l1 or2_1  {A snapshot_next4 B n_snapshot_load_l1 X n_snapshot_next4}
  eco11_snapshot_next_l5 or2_1  {A snapshot_next5 B n_snapshot_load_l5 X n_snapshot_next5}

  eco11_address_low     or4_1   {A address0 B address1 C address2 D address4 X n_address_low}
  eco11_address_high    or3_1   {A address5 B address6 C address7 X n_address_high}
  eco11_address_status  nor3b_1 {A n_address_low B n_address_high C_N address3 Y n_address_status}
  eco11_address_id      nor3_1  {A n_address_low B n_address_high C address3 Y n_address_id}
  eco11_read_slot       and4bb_1 {A_N write_packet B_N position0 C in_valid D served X n_read_slot}
  eco11_status_read     and3_1  {A n_read_slot B position1 C n_address_status X n_status_read}
  eco11_id_bit0         and2b_1 {A_N n_address_id B read_low0 X n_read_low0}
  eco11_id_bit1         or2_1   {A read_low1 B n_address_id X n_read_low1}
  eco11_clear_low       nor4_1  {A commit_address1 B commit_address2 C commit_address4 D commit_address5 Y n_clear_low}
  eco11_clear_high      nor2_1  {A commit_address6 B commit_address7 Y n_clear_high}
  eco11_clear_address   and4_1  {A n_clear_low B n_clear_high C commit_address0 D commit_address3 X n_clear_address}
  eco11_status_clear    and2_1  {A n_clear_address B commit X n_status_clear}

  eco11_overrun_keep_l1 a31o_1  {A1 q_overrun_unread_l1 A2 n_status_clear A3 address0 B1 overrun_flag_next0 X n_overrun_flag_next0}
  eco11_overrun_keep_l5 a31o_1  {A1 q_overrun_unread_l5 A2 n_status_clear A3 address1 B1 overrun_flag_next1 X n_overrun_flag_next1}
  eco11_overrun_hold_l1 and2b_1 {A_N n_status_read B q_overrun_unread_l1 X n_overrun_hold_l1}
  eco11_overrun_hold_l5 and2b_1 {A_N n_status_read B q_overrun_unread_l5 X n_overrun_hold_l5}
  eco11_overrun_unread_next_l1 a21o_1 {A1 status_valid A2 status_copy0 B1 n_overrun_hold_l1 X n_overrun_unread_next_l1}
  eco11_overrun_unread_next_l5 a21o_1 {A1 status_valid A2 status_copy1 B1 n_overrun_hold_l5 X n_overrun_unread_next_l5}
  {u_ring.overrun_unread[0]$_DFF_PP0_} dfrtp_1 {D n_overrun_unread_next_l1 CLK clock_ring RESET_B reset_ring Q q_overrun_unread_l1}
  {u_ring.overrun_unread[1]$_DFF_PP0_} dfrtp_1 {D n_overrun_unread_next_l5 CLK clock_ring RESET_B reset_ring Q q_overrun_unread_l5}

  eco11_excision_clear_l1 and2_1 {A n_status_clear B address4 X n_excision_clear_l1}
  eco11_excision_clear_l5 and2_1 {A n_status_clear B address5 X n_excision_clear_l5}
  eco11_excision_keep_l1 mux2_1  {A0 q_excision_flag_l1 A1 q_excision_unread_l1 S n_excision_clear_l1 X n_excision_kept_l1}
  eco11_excision_keep_l5 mux2_1  {A0 q_excision_flag_l5 A1 q_excision_unread_l5 S n_excision_clear_l5 X n_excision_kept_l5}
  eco11_excision_next_l1 a21o_1  {A1 status_valid A2 status_copy4 B1 n_excision_kept_l1 X n_excision_flag_next_l1}
  eco11_excision_next_l5 a21o_1  {A1 status_valid A2 status_copy5 B1 n_excision_kept_l5 X n_excision_flag_next_l5}
  {u_ring.excision_flags[0]$_DFF_PP0_} dfrtp_1 {D n_excision_flag_next_l1 CLK clock_ring RESET_B reset_ring Q q_excision_flag_l1}
  {u_ring.excision_flags[1]$_DFF_PP0_} dfrtp_1 {D n_excision_flag_next_l5 CLK clock_ring RESET_B reset_ring Q q_excision_flag_l5}
  eco11_excision_hold_l1 and2b_1 {A_N n_status_read B q_excision_unread_l1 X n_excision_hold_l1}
  eco11_excision_hold_l5 and2b_1 {A_N n_status_read B q_excision_unread_l5 X n_excision_hold_l5}
  eco11_excision_unread_next_l1 a21o_1 {A1 status_valid A2 status_copy4 B1 n_excision_hold_l1 X n_excision_unread_next_l1}
  eco11_excision_unread_next_l5 a21o_1 {A1 status_valid A2 status_copy5 B1 n_excision_hold_l5 X n_excision_unread_next_l5}
  {u_ring.excision_unread[0]$_DFF_PP0_} dfrtp_1 {D n_excision_unread_next_l1 CLK clock_ring RESET_B reset_ring Q q_excision_unread_l1}
  {u_ring.excision_unread[1]$_DFF_PP0_} dfrtp_1 {D n_excision_unread_next_l5 CLK clock_ring RESET_B reset_ring Q q_excision_unread_l5}
}

# Names of the new registers' outputs, as synthesis names them
set register_outputs [dict create \
  q_notched_l1 {u_sched.inverse_notched[0]} q_notched_l5 {u_sched.inverse_notched[1]} \
  q_tag_notched {u_sched.tag_notched} \
  q_seen_l1 {u_ring.overrun_seen[2]} q_seen_l5 {u_ring.overrun_seen[3]} \
  q_overrun_unread_l1 {u_ring.overrun_unread[0]} q_overrun_unread_l5 {u_ring.overrun_unread[1]} \
  q_excision_flag_l1 {u_ring.excision_flags[0]} q_excision_flag_l5 {u_ring.excision_flags[1]} \
  q_excision_unread_l1 {u_ring.excision_unread[0]} q_excision_unread_l5 {u_ring.excision_unread[1]}]

# Rewire the inputs of 1.0 registers to the new logic
set rewire_outputs [dict create \
  {u_ring.read_low[0]$_DFF_P_} n_read_low0 \
  {u_ring.read_low[1]$_DFF_P_} n_read_low1 \
  {u_ring.overrun_flags[0]$_DFF_PP0_} n_overrun_flag_next0 \
  {u_ring.overrun_flags[1]$_DFF_PP0_} n_overrun_flag_next1 \
  {u_ring.u_status_sync.snapshot[4]$_DFFE_PP0P_} n_snapshot_next4 \
  {u_ring.u_status_sync.snapshot[5]$_DFFE_PP0P_} n_snapshot_next5]

# Open an incremental route before the netlist changes
remove_fillers
set metal_fill 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr metal_fill
}
puts "ECO: metal fill shapes removed: $metal_fill"
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Create the new nets and cells
set new_nets [dict create]
proc signal_net {signal} {
  if {[dict exists $::q $signal]} {
    return [dict get $::q $signal]
  }
  if {[dict exists $::new_nets $signal]} {
    return [dict get $::new_nets $signal]
  }
  if {[dict exists $::register_outputs $signal]} {
    set name [dict get $::register_outputs $signal]
  } elseif {[string match n_* $signal]} {
    set name eco11_$signal
  } else {
    error "ECO: unknown signal $signal"
  }
  set net [odb::dbNet_create $::block [db_name $name]]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  dict set ::new_nets $signal $net
  return $net
}

set new_cells {}
set clock_pins {}
set reset_pins {}
foreach {name master pins} $cells {
  set cell [$db findMaster sky130_fd_sc_hd__$master]
  if {$cell eq "NULL"} {
    error "ECO: no master sky130_fd_sc_hd__$master"
  }
  set inst [odb::dbInst_create $block $cell [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: instance $name exists already"
  }
  lappend new_cells $inst
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master has no pin $pin"
    }
    if {[string match clock_* $signal]} {
      lappend clock_pins [list $inst $signal]
      continue
    }
    if {[string match reset_* $signal]} {
      lappend reset_pins [list $inst [string range $signal 6 end]]
      continue
    }
    $iterm connect [signal_net $signal]
  }
}
puts "ECO: [llength $new_cells] cells and [dict size $new_nets] nets created"

# Move the D pins of the rewired 1.0 registers to the new logic
set touched_nets [dict create]
dict for {inst_name signal} $rewire_outputs {
  set iterm [[find_inst $inst_name] findITerm D]
  dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect [signal_net $signal]
}

# A register is a cell with a clock or gate pin that is not a clock gate
proc is_register {inst} {
  if {[$inst isBlock] || [is_clock_gate $inst]} {
    return 0
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] in {CLK CLK_N GATE GATE_N}} {
      return 1
    }
  }
  return 0
}

proc is_clock_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

# STATUS[5:4] read the excision flags, where 1.0 read the status copy's constant bits. The read
# multiplexer's pin is the load of the status copy bit that leads to read_low's input.
proc reaches {net target depth} {
  if {$net eq $target} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock] || [is_register $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {[reaches [$output getNet] $target [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

foreach bit {4 5} signal {q_excision_flag_l1 q_excision_flag_l5} {
  set copy [dict get $q status_copy$bit]
  set target [[[find_inst "u_ring.read_low\[$bit\]\$_DFF_P_"] findITerm D] getNet]
  set moved 0
  foreach iterm [$copy getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_register $inst]} {
      continue
    }
    set leads 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $target 6]} {
        set leads 1
      }
    }
    if {$leads} {
      puts "ECO: STATUS\[$bit\] read through [$inst getName]/[[$iterm getMTerm] getName], now from the excision flag"
      $iterm disconnect
      $iterm connect [signal_net $signal]
      incr moved
    }
  }
  if {$moved != 1} {
    error "ECO: found $moved read multiplexer pins for STATUS\[$bit\], expected one"
  }
  dict set touched_nets [$copy getName] $copy
}

# Clock leaves that reach their port through buffers and inverters alone
proc ungated_leaves {port} {
  set leaves {}
  set net [[$::block findBTerm $port] getNet]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $inst]} {
        incr registers
      } elseif {![is_clock_gate $inst] && ![$inst isBlock] && [regexp {__(clk)?(buf|inv)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# A leaf behind the ring register file's clock gate, for the demonstration that the trace refuses it
proc gated_leaf {gate} {
  set gclk [[[find_inst $gate] findITerm GCLK] getNet]
  set queue [list $gclk]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        return $net
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  error "ECO: no leaf below $gate"
}

# Place each new cell at the centre of the 1.0 pins that it joins, then of its placed neighbours
proc net_centre {net skip} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $skip $inst] >= 0 || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  return [list $count $sum_x $sum_y]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        incr inputs
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET}} {
        continue
      }

      # Weigh the output net as much as all inputs together, so that a driver stands between its
      # sources and its loads
      set weight [expr {[$iterm isOutputSignal] ? max(1, $inputs) : 1}]
      lassign [net_centre $net [list $inst]] n x y
      if {$n > 0} {
        incr count $weight
        set sum_x [expr {$sum_x + $weight * $x / $n}]
        set sum_y [expr {$sum_y + $weight * $y / $n}]
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}

# Worst edge at the loads of a net, as the 1.0 parasitics give it
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# The nearest of the nets by their drivers, among those whose loads see at most the aim at ss and
# whose driver has at least the given drive
proc nearest_net {inst nets aim {drive 1}} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {![regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> size] || $size < $drive} {
      continue
    }
    # The new wire joins the net at its driver or at its nearest load
    set distance ""
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] dx dy
      set length [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance eq "" || $length < $distance} {
        set distance $length
      }
    }
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[load_slew $net] > $aim} {
      continue
    }
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    error "ECO: no net within the aim of $aim ns for [$inst getName]"
  }
  return [list $best $best_distance]
}

# Hang each new register on the nearest ungated leaf of its clock that has room. 1.0 held every
# leaf's register clock pins to 0.20 ns at ss, and a leaf already near that, or one driven by a small
# buffer, would pass the tt limit once it drives a new sink 50 um away.
set clock_aim $::env(ECO11_CLOCK_SLEW)
set leaves [dict create clock_core [ungated_leaves clk_core] clock_ring [ungated_leaves clk_ring]]
puts "ECO: ungated leaves: [llength [dict get $leaves clock_core]] of clk_core, [llength [dict get $leaves clock_ring]] of clk_ring"
foreach entry $clock_pins {
  lassign $entry inst clock
  lassign [nearest_net $inst [dict get $leaves $clock] $clock_aim 4] best best_distance
  if {$gated_demo && $clock eq "clock_ring"} {
    set best [gated_leaf u_ring.u_cg_registers.u_cell]
    puts "ECO: demonstration, [$inst getName] hung on the gated leaf [$best getName]"
  }
  [$inst findITerm CLK] connect $best
  dict set touched_nets [$best getName] $best
  puts [format "ECO: %s on %s, %.1f um from the net, driven by %s" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}] \
    [[[[$best getFirstOutput] getInst] getMaster] getName]]
}

# Connect each reset pin to the nearest reset net of its unit whose loads see at most 0.4 ns at ss
# and whose driver can take a long wire, since a unit's registers may stand a few hundred um away
foreach entry $reset_pins {
  lassign $entry inst unit
  lassign [nearest_net $inst [dict keys [dict get $reset_nets $unit]] 0.4 4] best best_distance
  [$inst findITerm RESET_B] connect $best
  dict set touched_nets [$best getName] $best
  puts [format "ECO: %s reset from %s, %.1f um from the net, driven by %s" [$inst getName] [$best getName] \
    [expr {$best_distance / 1000.0}] [[[[$best getFirstOutput] getInst] getMaster] getName]]
}

# Trace every new clock pin back to its port. Only buffers and inverters may stand between, in an
# even number, and the port must be the register's own clock.
set trace_failures 0
foreach entry $clock_pins {
  lassign $entry inst clock
  set port [dict get {clock_core clk_core clock_ring clk_ring} $clock]
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set inverters 0
  set verdict ""
  while {$verdict eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set reached [[lindex $bterms 0] getName]
      set verdict [expr {$reached eq $port && $inverters % 2 == 0 ? "ok" : "reaches $reached with $inverters inverters"}]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set verdict "undriven net [$net getName]"
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    lappend path "[$cell getName] ($master)"
    if {[is_clock_gate $cell]} {
      set verdict "clock gate [$cell getName]"
    } elseif {[regexp {__(clk)?(buf|inv)} $master -> clk kind]} {
      if {$kind eq "inv"} {
        incr inverters
      }
      set input ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      set net $input
    } else {
      set verdict "cell $master in the clock path"
    }
  }
  if {$verdict eq "ok"} {
    puts "ECO trace: [$inst getName] reaches $port through [llength $path] cells"
  } else {
    puts "ECO trace: FAIL [$inst getName]: $verdict, through [join $path {, }]"
    incr trace_failures
  }
}
if {$trace_failures > 0} {
  puts "FAIL: $trace_failures new clock pins do not reach their port through ungated buffers"
  exit 1
}

# Legalize the new cells alone, with every 1.0 cell locked where it stands
proc legalize_new_cells {} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      dict set status $name [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$::block findInst $name] setPlacementStatus $placement
  }
}

# Keep free sites beside each new cell. Without them the ring node's thirty new cells packed into
# 15 by 35 um, and eight gcell edges there came out over the router's adjusted capacity.
source $::env(PRE_DETAIL_PLACE_TCL)
foreach inst $new_cells {
  set_placement_padding -instances [get_cells [$inst getName]] -left $::env(ECO11_PADDING) -right $::env(ECO11_PADDING)
}
legalize_new_cells
check_placement -verbose
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Upsize each new cell whose loads see a slow edge, since a weak gate may stand far from a load. The
# aim keeps a third of the design's 0.75 ns slew limit in hand for the routed wires. One step only:
# a nor4_4 loaded a 1.0 flop's output so much that its other loads went over the limit.
proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $load $property]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set upsized 0
  foreach inst $new_cells {
    set slew [worst_load_slew $inst]
    if {$slew <= 0.5} {
      continue
    }
    set master [[$inst getMaster] getName]
    regexp {^(.*_)(\d+)$} $master -> family drive
    set stronger ""
    foreach size {2} {
      if {$size > $drive && [$db findMaster $family$size] ne "NULL"} {
        set stronger $family$size
        break
      }
    }
    if {$stronger eq ""} {
      puts [format "ECO: %s is the largest %s, %.3f ns at its loads" [$inst getName] $master $slew]
      continue
    }
    replace_cell [$inst getName] $stronger
    puts [format "ECO: %s from %s to %s, %.3f ns at its loads" [$inst getName] $master $stronger $slew]
    incr upsized
  }
  if {$upsized == 0} {
    break
  }
  legalize_new_cells
  estimate_parasitics -placement
}
foreach inst $new_cells {
  puts [format "ECO: %s %s, %.3f ns at its loads" [$inst getName] [[$inst getMaster] getName] [worst_load_slew $inst]]
}

# Hold on the new paths alone: the D pins of the new registers and of the rewired ones, and the
# STATUS bits that now read the flags. A short path gets a delay cell before its endpoint.
estimate_parasitics -placement
set endpoints {}
foreach inst $new_cells {
  if {[is_register $inst]} {
    lappend endpoints "[$inst getName]/D"
  }
}
foreach inst_name [concat [dict keys $rewire_outputs] {{u_ring.read_low[4]$_DFF_P_} {u_ring.read_low[5]$_DFF_P_}}] {
  lappend endpoints "[db_name $inst_name]/D"
}
set hold_cells 0
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold_margin} {
      lappend short [list $endpoint $slack]
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach entry $short {
    lassign $entry endpoint slack
    set name eco11_hold[incr hold_cells]
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins $endpoint] -buffer_name $name -net_name ${name}_net
    puts [format "ECO: hold %.4f ns at %s, delay cell %s" $slack $endpoint $name]
  }
  legalize_new_cells
  estimate_parasitics -placement
}
foreach endpoint $endpoints {
  puts [format "ECO: endpoint %s hold %s ns, setup %s ns" $endpoint \
    [get_property [get_pins $endpoint] slack_min] [get_property [get_pins $endpoint] slack_max]]
}

# Prove that no 1.0 cell moved, changed or went
set moved 0
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ECO: FAIL 1.0 cell $name is gone"
    incr moved
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
    puts "ECO: FAIL 1.0 cell $name moved or changed"
    incr moved
  }
}
if {$moved > 0} {
  puts "FAIL: $moved cells of 1.0 moved, changed or went"
  exit 1
}

# Drop the wires of every net that gained or lost a pin, then route them again
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added_cells $inst
  }
}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $added_cells] cells added, [dict size $touched_nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco11_congestion.rpt

# Stop on any gcell edge over the router's adjusted capacity, which the router writes to its report
if {[file exists $reports/eco11_congestion.rpt] && [file size $reports/eco11_congestion.rpt] > 0} {
  puts "FAIL: global routing left edges over capacity in $reports/eco11_congestion.rpt"
  exit 1
}
puts "ECO: global routing left no edge over capacity"
detailed_route -output_drc $reports/eco11_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/eco11_antennas.log
if {[file exists $reports/eco11_route_drc.rpt] && [file size $reports/eco11_route_drc.rpt] > 0} {
  puts "FAIL: detailed routing left violations in $reports/eco11_route_drc.rpt"
  exit 1
}

# Fill the rows and the metal layers again, and join the supplies
filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
global_connect
check_placement
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
      exit 1
    }
  }
}

write_db $results/6_final.odb
write_def $results/6_final.def
puts "ECO finished in [expr {[clock seconds] - $start}] s"
