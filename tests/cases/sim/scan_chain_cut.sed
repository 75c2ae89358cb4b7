/^ SDFH[A-Za-z0-9_]* \\u_axi_master\/address_pointer\[1\]\$_SDFFE_PN0P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
