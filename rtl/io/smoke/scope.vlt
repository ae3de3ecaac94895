`verilator_config
// Unit lint sees only part of the package and primitive library
lint_off -rule UNUSEDPARAM -file "*d2db_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*ecp5_prims.sv"
// the live reset also gates the ready outputs
lint_off -rule SYNCASYNCNET -file "*rtl/io/sram_queue.sv" -match "*core_live_n*"
