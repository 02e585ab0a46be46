model/exchange_model_pkg.sv
tb/exchange_spine_tb.sv
