rtl/common/seeder_pkg.sv
rtl/link/link_code_pkg.sv
rtl/ctrl/reg_pkg.sv
rtl/top/seeder_top.sv
-v sim/primitives/DP16KD.v
-y rtl/top
-y rtl/link
-y rtl/core
-y rtl/engine
-y rtl/ctrl
