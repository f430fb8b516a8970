rtl/erx_pkg.sv
-y rtl
-y tb/macros
+libext+.sv+.v
tb/erx_xcheck_tb.sv
