`verilator_config
public_flat_rw -module "flexe_slice_tb" -var "counting"
