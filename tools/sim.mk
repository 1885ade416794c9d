# Four-state simulation (poppy)

# $(call SIM4_COMMAND,FILE_LIST,PLUSARGS,SEED) compiles and runs the bench top in four states.
# It exits 1 on $error or a failed assertion; the bench's last line tells the rest.
SIM4_COMMAND = poppy sim -f $(1) $(2) --top $(BENCH_TOP) --seed $(3) --threads 1 --build-threads 2
