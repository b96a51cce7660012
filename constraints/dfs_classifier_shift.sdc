# the tester shifts at 100 MHz
set core_period 10000

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dfs_classifier.sdc]
