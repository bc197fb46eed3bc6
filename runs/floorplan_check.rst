Floorplan check on a damaged layout
===================================

The floorplan and scan check (``make check-floorplan``) was run once on a placed database that had been
damaged on purpose, to see it fail. The database was the port-compatible stand-in netlist of the flow's
development, with eight banks, so the run used a bank count of 8. One bank was turned to R0, in_data[5]
was moved to the north edge, and one scan input was cut. The check exited with status 1 and eight
findings: the bank's orientation, a channel of 3.69 um, the macro row off the core's centre, a row and a
cell inside a keep-out, the pin on the wrong side, chain 14 broken, and 219 flops on no chain.

On the committed flow's legalized placement of the full netlist (First placement, run B) the same check
passes, at 52.5% placed utilization with 15 chains of 1,343 flops and one of 145 clk_ring flops.
