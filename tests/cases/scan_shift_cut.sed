# Chain 0 loses the link into u_second, and u_part_second of chain 1 is left out of shift
s/\.SI(link_first)/.SI()/
/u_part_second/,/;/s/\.SE(scan_en)/.SE(1'b0)/
