source [file join [file dirname [info script]] ../common/scan.tcl]

# the synchronizers stay out of the chains
swap_scan_flops [ord::get_db_block] scan_en {*_sync.*}
