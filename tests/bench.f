tb/model/rid_model_pkg.sv
