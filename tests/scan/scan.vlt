`verilator_config
no_inline -module "pce_lane"
