unset_dont_touch [get_nets scan_en]
