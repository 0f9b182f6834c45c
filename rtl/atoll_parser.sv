module atoll_parser; endmodule
