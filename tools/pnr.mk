# Layout stages in the router (laypnr)

# Each stage runs one script of flow/ and stops at its end; the log goes beside the results.
PNR = laypnr -no_splash -threads $(THREADS) -exit
PNR_LOG = -log

# Router-only reports at the end of placement: paths judged by cause, and a trial route
PNR_PLACE_HOOK = tools/place_report.tcl

# Router-only settings and commands of the stages from the clock tree on
PNR_BACKEND_HOOK = tools/backend_hooks.tcl
