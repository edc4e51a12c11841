# Stage reports

# Print the worst setup and hold slack of each corner, and write every clock pin's arrival
# Registers that a data port reaches are marked, since the port skew check is held to them.
proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  foreach corner {slow fast} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end}
      set worst ""
      foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        utl::error FLW 40 "no $side paths found at the $corner corner"
      }
      puts [format "stage %s: %s %s worst slack %.1f ps" $stage $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_design_area

  # Mark the registers on data port paths
  set data_inputs [get_ports {ing_valid ing_last ing_single ing_box[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
  set data_outputs [get_ports {ing_ready node_* ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
  set port_registers {}
  foreach inst [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
    dict set port_registers [get_name $inst] 1
  }

  # Write the arrival at each register and macro clock pin
  set file [open $reports/${stage}_clock_arrivals.tsv w]
  puts $file "pin\tkind\tclock\tcorner\tarrival_ps"
  set macro_pins {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [get_pins [$inst getName]/clk]
      dict set macros [$inst getName] 1
    }
  }
  foreach clock {core_clk fab_clk} {
    set pins [all_registers -clock $clock -clock_pins]
    if {$clock eq "core_clk"} {
      set pins [concat $pins $macro_pins]
    }
    foreach pin [lsort -unique $pins] {
      set inst [$pin instance]
      if {[dict exists $macros [get_name $inst]]} {
        set kind macro
      } elseif {[string match ICG* [get_property $inst ref_name]]} {
        continue
      } elseif {[dict exists $port_registers [get_name $inst]]} {
        set kind port_register
      } else {
        set kind register
      }
      foreach corner {slow fast} {
        puts $file [format "%s\t%s\t%s\t%s\t%.2f" [get_full_name $pin] $kind $clock $corner [pin_arrival $pin $clock $corner]]
      }
    }
  }
  close $file
  puts "stage $stage: clock arrivals in $reports/${stage}_clock_arrivals.tsv"
}
