`verilator_config

hier_block -module "manor_tile"
