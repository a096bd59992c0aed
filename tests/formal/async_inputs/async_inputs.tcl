set root [expr {[info exists ::env(RTL_ROOT)] ? $::env(RTL_ROOT) : "."}]
set work [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "."}]
file mkdir $work

set common {clock_gate clock_mux2 clock_or2 reset_sync sram_context sram_history sram_line sync_bit}
set port_units {port_black port_defect port_fifo port_filter port_hist port_input port_regs port_request port_sender
  port_writer lsched_port}
set top_units {top_ahb top_balance top_cfg_bus top_clock_mux top_context top_demosaic top_link_rx top_pass_queue
  top_pipe top_regs top_scheduler top_stream top_window lsched_top}
set srams {fakeram_256x128 fakeram7_256x256 fakeram7_64x256}

# Each asynchronous input and the synchronizers whose first stage samples it.
set port_inputs {rx_rst_n {u_rx_pin_reset u_core_rx_reset}}
set top_inputs {clk_sel {u_clock_mux.u_select_a_sync u_clock_mux.u_select_b_sync}
  core_rst_n {u_core_reset_sync u_ahb.u_core_reset_sync}
  hresetn {u_ahb_reset_sync}}
foreach camera {0 1 2 3 4 5 6 7} {
  lappend top_inputs rx_rst_n$camera [list u_port$camera.u_rx_pin_reset u_port$camera.u_core_rx_reset]
}

# A timing endpoint is a flop, a latch or an SRAM, and the cones stop at their outputs.
set stop {-$_DFF_P_,$_DFF_N_,$_DLATCH_P_,$_DLATCH_N_[Q]:-fakeram_256x128,fakeram7_256x256,fakeram7_64x256[rd_out]}

set misses 0
proc miss {text} {
  puts "ASYNC MISS $text"
  incr ::misses
}

# The names in a selection, written out by the tool and read back.
proc members {args} {
  set file $::work/selection.txt
  yosys select -write $file {*}$args
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
}

proc prove_level {top files inputs} {
  global root stop srams
  yosys design -reset
  foreach sram $srams {
    yosys read_verilog -sv -lib macros/$sram.sv
  }
  yosys read_verilog -sv tests/formal/kit_cells.sv
  foreach file $files {
    yosys read_verilog -sv $root/$file
  }
  yosys hierarchy -check -top $top
  yosys proc
  yosys flatten
  yosys memory
  yosys techmap
  yosys opt_clean
  yosys splitnets -format __

  yosys select -set endpoints {t:$_DFF_P_} {t:$_DFF_N_} {t:$_DLATCH_P_} {t:$_DLATCH_N_} t:fakeram_256x128 t:fakeram7_256x256 \
    t:fakeram7_64x256
  # A sequential cell of another kind would let a cone run on unseen.
  yosys select -set sequential {t:$_*DFF*} {t:$_*LATCH*} {t:$_SR_*} {t:$_*FF_*}
  set strange [members @sequential @endpoints %d]
  if {[llength $strange] != 0} {
    miss "$top: [llength $strange] sequential cells of a kind that the cones do not stop at, such as [lindex $strange 0]"
  }

  dict for {input synchronizers} $inputs {
    set allowed {}
    foreach synchronizer $synchronizers {
      yosys select -set first w:$synchronizer.stage_0_ %ci1 @endpoints %i
      yosys select -set second w:$synchronizer.stage_1_ %ci1 @endpoints %i
      if {[llength [members @first]] != 1 || [llength [members @second]] != 1} {
        miss "$top: $synchronizer has no single flop in each of its two stages"
        continue
      }
      lappend allowed {*}[members @first]

      # The first stage feeds its second stage and nothing else.
      yosys select -set after w:$synchronizer.stage_0_ %co*:$stop @endpoints %i @second %d
      set after [members @after]
      if {[llength $after] != 0} {
        miss "$top: the first stage of $synchronizer also reaches [join [lrange $after 0 3] {, }]"
      }
    }

    # The input reaches the first stages of its synchronizers and no other endpoint or output.
    yosys select -set reached i:$input %co*:$stop
    set sampled [members @reached @endpoints %i]
    set others {}
    foreach name $sampled {
      if {$name ni $allowed} {
        lappend others $name
      }
    }
    set outputs [members @reached o:* %i]
    if {[llength $others] != 0} {
      miss "$top: $input reaches [llength $others] endpoints besides its first stages, such as [join [lrange $others 0 3] {, }]"
    }
    if {[llength $sampled] - [llength $others] != [llength $synchronizers]} {
      miss "$top: $input reaches [expr {[llength $sampled] - [llength $others]}] of its [llength $synchronizers] first stages"
    }
    if {[llength $outputs] != 0} {
      miss "$top: $input reaches the output [lindex $outputs 0] through logic alone"
    }
    puts "ASYNC $top $input: [expr {[llength $sampled] - [llength $others]}] first stages of [llength $synchronizers], [llength $others] other endpoints"
  }
}

set port_files {}
foreach unit $common {
  lappend port_files rtl/common/$unit.sv
}
set top_files $port_files
foreach unit $port_units {
  lappend port_files rtl/port/$unit.sv
  lappend top_files rtl/port/$unit.sv
}
foreach unit $top_units {
  lappend top_files rtl/top/$unit.sv
}

prove_level lsched_port $port_files $port_inputs
prove_level lsched_top $top_files $top_inputs

if {$misses != 0} {
  puts "ASYNC FAIL: $misses misses"
  exit 1
}
puts "ASYNC PASS: every asynchronous input reaches the first stages of its synchronizers alone"
