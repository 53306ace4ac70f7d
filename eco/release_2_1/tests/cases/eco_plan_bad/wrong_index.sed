# The CONTROL decode takes address bit 3 where bit 2 belongs
/^name   = "control_n"/,/^pins/ s/A = "tap:paddr2"/A = "tap:paddr3"/
