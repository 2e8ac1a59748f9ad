Run top-25: the drain's clock delay built in the tree stage
===========================================================

Runs bank-15 and top-25 are ``make signoff`` from a clean checkout of commit df1415c, which moves the drain's useful skew from the first ECO round into the top's clock tree stage (the plan, section Clocks). The run started at 07:08 and was stopped during the top's detailed route, at about 09:30, and its build folder did not survive, so the figures below are those read from the logs while it ran, and nothing after the global route stage was read.

Bank
----

Run bank-15 repeats run bank-14. The routed base passed sign-off's slack and electrical checks, so the slew step left it as it was, and the whole sign-off run ended SIGNOFF PASS with 27 checks (the lock check is not applicable in the clone) at setup +41.6 ps at SS and hold +1.4 ps at FF, with 22,764 cells after synthesis and 8,230.1 um2 of die, as in run bank-14. Its record went to the clone's ``runs/signoff.csv`` and not to the project's.

Top tree stage
--------------

Synthesis gave 36,790 cells. Right after the bank trunk, the tree stage put a delay chain on each of the 66 leaf nets that clock the read return and skid registers. Every chain reached the 90 ps in five stages, and the registers came 96 to 104 ps later at SS on the placement's estimate (one group from 377 to 477 ps). The rest of the tree stage ran as before:

.. list-table::
   :header-rows: 1

   * - item
     - run top-25
   * - delay chains
     - 66 leaf nets, five stages each, 96 to 104 ps
   * - clock buffers sized up by the slew pass
     - 66, with 6 splits
   * - bank trunk pins
     - 271 to 273 ps
   * - mean arrival, top registers and banks' registers
     - 469 ps and 460 ps
   * - late groups moved
     - 11
   * - setup after the tree stage's repair
     - -131.6 ps before, -21.7 ps after (``u_drain.bank_return_addr[42]``)
   * - hold repair in the tree stage
     - 4,513 endpoints, 8,181 hold buffers

Global route stage
------------------

The global route stage ran on 8 threads. Its setup repair went from -168.7 ps to -53.9 ps at ``u_drain.bank_return_sequence[3]``, with 78 endpoints short. The sequence register takes the same late read return as the delayed data registers, but it launches the stale check into the slots' clock gate enables and the bypass, so it gets no delay. Hold repair found 2,331 endpoints and inserted 4,044 buffers, for most of its time stalled at the scan input of ``u_overflow.g_entry[3].stored_addr[11]`` (-67.9 ps). At the end of the stage the flow read setup -54.1 ps (TNS -1,634.1 ps), hold +7.2 ps and 10 slew violations on its estimate, against -163.6 ps of setup and 3,418 hold buffers in run top-23 without the delay.

Not checked
-----------

- The detailed route, route repair, ECO rounds, sign-off steps and whole sign-off run of the top did not run to an end, so run top-25 has no routed database and no sign-off figure of the top.
- The clock slew at the chains' clock pins was not read.
