-f rtl/files.f
tests/unit/top/tb_top.sv
