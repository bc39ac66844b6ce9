rtl/iloilo_pkg.sv
tb/cell_models.sv
rtl/clock_gate.sv
rtl/feedforward.sv
tests/unit/feedforward_tb.sv
