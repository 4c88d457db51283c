# the stitch adds the scan chains after the constraints were saved, so the
# later stages read the SDC again to give scan_in and scan_out their mode's
# budgets; the flow has dropped SDC_FILE from the environment by then
read_sdc [file join [file dirname [info script]] .. constraints arauca_gv.sdc]
