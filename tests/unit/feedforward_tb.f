rtl/iloilo_pkg.sv
tests/unit/clock_gate_cell.sv
rtl/clock_gate.sv
rtl/feedforward.sv
tests/unit/feedforward_tb.sv
