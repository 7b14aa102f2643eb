tb/tex_activity_pkg.sv
model/tex_model_pkg.sv
tb/tex_bench_pkg.sv
tb/tex_test_pkg.sv
tb/tex_port_checker.sv
tb/zevio_tex_tb.sv
