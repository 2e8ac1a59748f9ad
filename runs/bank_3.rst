bank-3: first clock tree of the bank
====================================

The bank was taken from synthesis through the clock tree with the scan chains stitched after global placement (two chains of 1,942 flops) and the flow SDC that leaves ``scan_en`` free, on 8 threads. The tree came out as expected in shape, and timing after it failed at one place only, the root clock gate.

.. code-block:: text

   [INFO CTS-0011]  Clock net "bank_clk" for macros has 12 sinks.
   [INFO CTS-0011]  Clock net "bank_clk_regs" for registers has 3884 sinks.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   ...  -144.642 |    -1165.9 |    -198.6 |     14 | u_root_gate.u_gate/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1384 hold buffers.

The gate's clock pin is 19 ps from the port, while the registers are clocked at about 327 ps (three delay buffers balance them with the register files' clock gates, whose ``ICGx1`` takes 153 ps to drive a macro's clock pin). A request valid arrives 680 ps after the mean register arrival, so the enable is due 310 ps earlier than the data budget allows:

.. code-block:: text

                      680.0 1007.4 v input external delay
                            1191.1   data arrival time    (dw_valid, OR4, AND5, AND5, INV to ENA)
                            1052.3   data required time   (u_root_gate.u_gate/CLK at 16 ps, setup 41.6 ps)
                            -138.8   slack (VIOLATED)

The fix is a port budget, not logic. The request valids, ``rd_sel`` and ``rst_n`` come straight from registers in the top's steer and reset logic, so they get 450 ps instead of 680 (``constraints/sq_bank_func.sdc`` and the bank's ``[[timing.port]]``), and the bank's Liberty view asks the top for it (setup 242 to 286 ps at ``ins_valid``). The same run rebuilt with that budget (bank-4) met the gate's enable after the tree, and the one remaining endpoint was the gate's test enable, a path that only the flow times, because both sign-off modes hold ``scan_en`` constant. Its flow budget went from 680 to 300 ps.

Hold repair added 1,385 buffers, most of them on inputs (the port's minimum delay of 0 against clock pins up to 60 ps later than the reference register) and on the shift paths between neighbouring scan flops on different leaf buffers. The run was stopped in global routing, which had no overflow (M3 72% used, M6 22%).
