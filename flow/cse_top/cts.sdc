# The top's functional constraints for the steps after the clock tree.
# scan_en is left free there, so that shift paths get hold repair; its own
# paths, which the functional clocks would time across their domains, are
# judged in shift mode at sign-off.
source [file join [file dirname [info script]] .. .. constraints cse_top func.sdc]
set_false_path -from [get_ports scan_en]
