# Hold buffers on the spine's side of each slice output link, their delay at
# SS summed along the worst setup path through each pin. It runs as a stage:
#   make -f flow/Makefile stage LEVEL=bimini_top SCRIPT=flow/output_padding.tcl \
#     LOG=build/bimini_top/final_padding.log
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(LEVEL_DIR)/final.odb
read_spef $::env(LEVEL_DIR)/final.spef
functional_mode
read_spef $::env(LEVEL_DIR)/final.spef
foreach group {hout_data hout_valid feed_credit hin_credit ctl_busy} {
  set worst 0; set where ""; set worst_count 0; set total 0; set n 0
  foreach pin [get_pins -of_objects [get_cells u_slice_*] -filter "direction == output"] {
    if {![string match "*/$group*" [get_full_name $pin]]} continue
    with_output_to_variable text [list report_checks -through $pin -path_delay max -scenes slow -format full -digits 1]
    set sum 0.0; set count 0
    foreach line [split $text \n] {
      if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+hold[0-9]+/Y\s} $line -> delay time]} {
        set sum [expr {$sum + $delay}]; incr count
      }
    }
    set total [expr {$total + $sum}]; incr n
    if {$sum > $worst} { set worst $sum; set where [get_full_name $pin]; set worst_count $count }
  }
  puts [format "padding %-12s worst %.1f ps (%d buffers) at %s, mean %.1f over %d pins" $group $worst $worst_count $where [expr {$n ? $total / $n : 0}] $n]
}
