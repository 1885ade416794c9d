# Router reports after placement: failing paths by cause and a routability trial

report_failing_paths -format tsv -max_count 200 -file $reports/place_failing_paths.tsv
check_routability -report_file $reports/place_congestion.rpt
