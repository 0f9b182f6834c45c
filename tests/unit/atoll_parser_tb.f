rtl/atoll_pkg.sv
rtl/atoll_parser.sv
tests/unit/atoll_parser_tb.sv
