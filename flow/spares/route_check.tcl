ord::set_thread_count 4
read_db $::env(SPARE_CHECK_DB)
detailed_route -check_only -output_drc $::env(SPARE_CHECK_REPORT) -verbose 1
