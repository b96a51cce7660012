add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the strips and channels, joined to the M7 straps by via stacks
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid top -layers {M1 M2}
# pdngen puts the V6 cuts of the stack 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078

# straps over the whole die
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 2.7
# M9 is thin (0.4 ohm a square), so the straps sit twice as close as the
# first cut's 25 um, which read 4.5% of static drop on the 50 um bump grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_connect -grid top -layers {M7 M8}
# the default V8 array breaks the wire rules of the GDS, so its cuts are spread
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions, whose M6 supply pins meet the M7 straps
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && [lsearch $partition_masters $master] < 0 } {
    lappend partition_masters $master
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters
# pdngen puts V6 cuts 34 nm apart, under the deck's 45 nm spacing
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
