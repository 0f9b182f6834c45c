rtl/atoll_pkg.sv
rtl/atoll_parser.sv
rtl/atoll_rewriter.sv
tests/unit/atoll_rewriter_tb.sv
