`verilator_config

// the shared package also holds the other partitions' parameters
lint_off -rule UNUSEDPARAM -file "*rtl/common/zsc_pkg.sv"
