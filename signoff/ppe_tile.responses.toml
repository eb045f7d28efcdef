# the base layers answer every access with OKAY and ignore the strobes;
# metal revision 1 reads the strobes and answers SLVERR, so its
# configurations leave this file out
[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "the base layers take every AXI4-Lite access as a whole word, so the interface ignores the write strobes"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[1]", "s_axil_rresp[1]"]
reason = "the base layers answer every AXI4-Lite access with OKAY, as the interface specifies"
