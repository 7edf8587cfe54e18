rtl/common/rsd_mbist.sv
tests/unit/line/rsd_mbist_tb.sv
