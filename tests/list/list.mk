# unit test of the list unit: list order, zero fill and fallback flags against
# the reference model, builder release and the cycle in which a slot turns
# complete, with the crossbar's earliest read of the flags
.PHONY: list-test
list-test:
	@mkdir -p build/list-test
	@cd build/list-test && $(SIM) --top amc_list_tb $(abspath rtl/amc_pkg.sv rtl/amc_clock_gate.sv rtl/amc_list.sv \
	  tb/models/ICGx1_ASAP7_75t_L.sv model/amc_model_pkg.sv tests/list/amc_list_tb.sv) \
	  > run.log 2>&1 || { tail -n 20 run.log; echo "list-test: failed"; exit 1; }
	@grep "^list-test: PASS" build/list-test/run.log
	@grep "^list-test: [0-9]" build/list-test/run.log
