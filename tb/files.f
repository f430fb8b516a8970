rtl/erx_pkg.sv
-y rtl
-y tb/macros
+libext+.sv+.v
tb/erx_tb_pkg.sv
tb/erx_tb.sv
