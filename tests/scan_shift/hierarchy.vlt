`verilator_config

// The partition is verilated once and reused for its eight instances.
hier_block -module "mld_port"
