`verilator_config
// The partition, placed four times, is compiled once
hier_block -module "dbf_dish"
