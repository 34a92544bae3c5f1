============================
Antigorite-MSL Design Review
============================

The plan was reviewed before design work from the specification and the plan
alone. The review worked concrete cases through it, recomputed its budgets and
reported only faults that it could show. A second review of the port budgets
added rows 13 and 14; row 15 comes from the project's own sign-off run of the
top, rows 16 and 19 from its flat timing, rows 17 and 18 from its lane port
budget measure, rows 20 and 21 from its clock measure, row 22 from the
sign-off command's closing notes, row 23 from a probe of the register port
after RTL freeze and row 24 from the top's layout for it. Each fault, its fix
in the Antigorite-MSL Design Plan and the test or run that covers it are given
in the next table. Tests are runs of the testbench with the named ``+test``
argument. The status gives the result of the last run of each test or check on
the layouts of runs 09 to 24, and names the row of ``signoff/pending`` where
the case is still open.

+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| No. | Failing case                                 | Severity     | Fix                                      | Covered by                 | Status     |
+=====+==============================================+==============+==========================================+============================+============+
| 1   | Valid bit left out of the cuckoo compare.    | Function     | R6 and the stash compare 35 bits, valid  | +test=cases +case=ids_zero | passes     |
|     | After reset every cuckoo word is zero.       | (false hit)  | and key. Each stash entry has a valid    | (IDs 0 and VLAN 0 after    | (bench)    |
|     | Insert (VLAN 7, S, G) with S and G both in   |              | flop, and a delete writes the whole word | reset and after a delete), |            |
|     | fold slot 0, so both IDs are 0. The key      |              | to zero.                                 | and +test=directed (delete |            |
|     | (VLAN 0, S, G) then matches the empty words  |              |                                          | of a VLAN 0 key)           |            |
|     | in all four ways and hits with index 0. A    |              |                                          |                            |            |
|     | stash entry after reset does the same.       |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 2   | All-zero address accepted. Insert (VLAN 10,  | Function     | A command with an all-zero source or     | +test=cases                | passes     |
|     | source ::, group G). Zero marks an empty     | (false hit,  | group ends with code 4 and writes        | +case=zero_address, and    | (bench)    |
|     | fold slot, so the slot still looks free, a   | false miss,  | nothing. A key with an all-zero address  | +test=directed (zero       |            |
|     | later address gets the same ID, and its key  | lost ID)     | misses that fold table.                  | source, zero group, and    |            |
|     | returns the first entry's index. The first   |              |                                          | keys with zero addresses)  |            |
|     | entry never hits and its counts never return |              |                                          |                            |            |
|     | to zero.                                     |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 3   | Duplicate inserts and deletes of absent      | Function     | Every command first searches its         | +test=cases                | passes     |
|     | keys. Insert (7, A, B, index 0x10), then (7, |              | addresses and key on the shadows and     | +case=duplicates against   | (bench)    |
|     | A, B, index 0x20): a second copy lands in    |              | stash copies. An insert of a stored key  | the reference model, and   |            |
|     | another way and both counts reach 2, so one  |              | rewrites index and flags in place (code  | +test=directed (update,    |            |
|     | delete leaves the key hitting. A delete of   |              | 1). A delete of an absent key ends with  | double delete, delete      |            |
|     | an absent (7, A, C) frees A's ID while (7,   |              | code 3, with no write and no count       | sharing a source)          |            |
|     | A, B) is stored, and a reuse makes (7, D, B) |              | change.                                  |                            |            |
|     | hit A's entry.                               |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 4   | Early table-full and an unbounded cuckoo     | Target       | Both banks of a way are read, so an      | Reference-model fill run   | passes     |
|     | search. With one candidate slot per way,     | (table use), | address has four candidate slots (a      | (make fill-run), and       | (bench,    |
|     | random fills of a fold table first reported  | and function | median of 723 in the same trial). The    | +test=cases +case=fold_fil | fill run)  |
|     | full after a median of 426 addresses at S =  | when full    | cuckoo search is depth-first with at     | l,cuckoo_fill,moves        |            |
|     | 16 (worst 354) and 295 at S = 4. A cuckoo    |              | most four moves, then the stash, then    |                            |            |
|     | insert with no path and a full stash had no  |              | code 6. Every slot, path and stash entry |                            |            |
|     | defined outcome, and an exhaustive search    |              | is planned before the first write, so a  |                            |            |
|     | would need a queue of about 49,000 flops.    |              | failed insert leaves nothing behind.     |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 5   | Stashes and gated flops left unreset. After  | Function,    | Valid flops are never clock gated, a     | +test=xcheck (four-state   | passes     |
|     | power-up or a scan shift, lane 0's cuckoo    | and the      | reset forces every gate's enable, and    | run: res_valid, res_hit,   | (xcheck,   |
|     | stash entry 5 holds a valid (7, 3, 9) and    | four-state   | the reset clears the lane stashes and    | res_status, reg_ack and    | lane       |
|     | the other lanes hold other values, so an     | check        | the top's stash copies.                  | STATUS known after reset), | gatesim)   |
|     | insert that allocates IDs 3 and 9 makes (7,  |              |                                          | and netlist runs from a    |            |
|     | A, B) hit in lane 0 only. In a four-state    |              |                                          | random start state         |            |
|     | simulation the fold stash is X, so res_hit   |              |                                          |                            |            |
|     | and res_status are X on the first key, and a |              |                                          |                            |            |
|     | valid flop gated by the previous stage keeps |              |                                          |                            |            |
|     | its power-up value.                          |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 6   | Reset of one domain breaks the register      | Function     | The handshake carries a sequence bit,    | Handshake model with each  | passes     |
|     | handshake. A: the core has answered a status |              | and an answer with the wrong sequence is | reset alone in every       | (model,    |
|     | read and the first flop of the answer        |              | ignored. The core holds its answer data  | phase, and +test=resets    | bench)     |
|     | synchronizer holds 1 when rst_n clears the   |              | through reset, abandons a request that   | (each reset alone and      |            |
|     | answer and its data, so the front end        |              | falls before its answer, and answers     | together, in every phase   |            |
|     | acknowledges with reset data. B: reg_rst_n   |              | nothing then. The front end launches     | of a transfer, and an      |            |
|     | drops the request while the core still       |              | only after the previous answer has       | access in the first cycle  |            |
|     | serves it, the front end leaves reset and    |              | fallen and while the core is out of      | after each reset)          |            |
|     | launches again, and the core's late answer   |              | reset. The minimum lengths (128 clk, 16  |                            |            |
|     | is taken for the new request.                |              | reg_clk cycles) exceed two periods of    |                            |            |
|     |                                              |              | the other clock plus the 9-cycle         |                            |            |
|     |                                              |              | handshake.                               |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 7   | Register requests that meet the running      | Function,    | The engine copies all arguments when it  | +test=directed (refused    | passes     |
|     | engine. An insert that needs two new IDs and | and the      | accepts a command. A command while busy  | command while busy, ARG    | (bench)    |
|     | a three-move path takes six writes, about    | interface    | is refused and flagged in STATUS.        | writes while busy,         |            |
|     | 130 ns, while one register access takes 40   | cannot be    | Shadows, counts and stashes are read     | back-to-back commands,     |            |
|     | to 50 ns, so a host that stages the next     | verified     | through WIN_INDEX and WIN_DATA, and a    | window reads while a       |            |
|     | command at once changes the index before the |              | fetch is served while the engine is idle | command waits)             |            |
|     | last write is formed. A command while busy   |              | or waits for a slot.                     |                            |            |
|     | had no defined effect, and the shadows       |              |                                          |                            |            |
|     | (16,384 words) do not fit a 12-bit address   |              |                                          |                            |            |
|     | space.                                       |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 8   | R6 cannot keep its reserve for the parity    | Target       | R6 registers each way's hit and index,   | Signoff run of msl_lane:   | passes,    |
|     | change. 520 ps of data path, 120 ps kept, 20 | (setup, and  | and the way select moves to R7. R6 is    | setup at SS after routing, | 142.5 ps   |
|     | ps uncertainty, 25 ps setup and 26 ps OCV    | the late     | budgeted at 490 ps, R2 and R5 at 520 ps. | with the slack of each     | (run 21)   |
|     | make 711 ps against 678 ps. Gate counts at   | change)      | The layout's repair holds R6's 120 ps    | stage and R6's recorded in |            |
|     | SS with LVT give 664 ps for read, bank       |              | and 10 ps more as uncertainty on its     | runs/; make measure (r6)   |            |
|     | select, compare, way select and wire, and    |              | capturing registers (run 20); without it |                            |            |
|     | the later 64-bit parity tree adds 120 to 140 |              | R6 kept 49.8 ps (run 19), its key copies |                            |            |
|     | ps. R2 and R5 at 560 ps left about 20 ps.    |              | driving four banks through weak          |                            |            |
|     |                                              |              | inverters.                               |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 9   | Port stages overlapping the lane's port      | Target, in   | key_slot and the write bus go into       | Signoff run of msl_lane    | passes     |
|     | budgets. R9 had 350 ps to the pin against a  | all four     | ungated pin registers and the write is   | with these budgets, and    | (lane,     |
|     | 350 ps output budget, 720 ps in all.         | placements   | committed from those. Keys reach the     | the flat timing script in  | top, flat, |
|     | key_slot at 450 ps left 208 ps to reach a    |              | lane pins by 320 ps and R1 by 298 ps     | all four placements        | budget     |
|     | clock gate enable at the cuckoo holding      |              | after them. Lane budgets are 320 ps on   |                            | measure,   |
|     | registers 160 um away, which needs 219 to    |              | keys, 450 ps on key_slot, wr_* and       |                            | run 21)    |
|     | 250 ps before OCV, in every lane.            |              | rst_n, and 370 ps on results. R9 is set  |                            |            |
|     |                                              |              | in row 13.                               |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 10  | Port buffers in strips without taps. Strips  | Target       | Strips of 16 um with a tap in every row, | signoff run --early of     | passes     |
|     | of 10 um beside the lanes leave 8 um rows,   | (placement   | placed by the floorplan script and       | msl_top on the placed top, | (check,    |
|     | which the tap step skips beside a macro, so  | or budgets)  | counted by the floorplan check.          | and the floorplan check    | early run) |
|     | about 1,300 port buffers break the tap rule. |              |                                          |                            |            |
|     | Moved into the channels they cost 70 to 90   |              |                                          |                            |            |
|     | ps against the top's 50 ps.                  |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 11  | ICGx1 driving an SRAM clock pin. A 25 fF     | Target       | Macro clocks are never gated. A macro's  | Electrical check in the    | passes     |
|     | macro clock pin and 5 fF of wire give an     | (slew)       | chip enable is low while it is idle.     | signoff runs of msl_lane   | (lane and  |
|     | ICGx1 168 ps of delay and 348 ps of slew at  |              |                                          | and msl_top                | top)       |
|     | SS, over the 320 ps limit.                   |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 12  | IR share blind to the lane's M6. The lane's  | Risk (IR met | The top's M7 straps cross each lane at   | IR check in the signoff    | lane       |
|     | run is fed over its whole M6 pins and sees   | on paper     | 14 um or less (10.8 um in the grid), and | run of msl_lane with       | passes,    |
|     | no M6 drop, and the top sees the lane only   | only)        | the lane's analysis is fed at those      | sources at the crossing    | top open   |
|     | as current at those pins. With M7 straps 30  |              | crossing points. The M6 drop is then     | points, and the IR check   | (msl_top:  |
|     | um apart, M6 over a 256x128 macro drops      |              | estimated at about 1.1 mV.               | in the signoff run of      | ir, tool), |
|     | about 5 mV (0.75%), so the lane uses about   |              |                                          | msl_top                    | stand-in   |
|     | 1.2% of its 0.8% while both checks pass.     |              |                                          |                            | passes     |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 13  | Result port budgets exceed the period and    | Target       | Port budgets count from the mean clock   | Top's sign-off timing      | passes     |
|     | leave out clock insertion delay. R9 300 ps,  | (setup at    | arrival at the port registers (the       | (port budgets, port skew)  | (top, flat |
|     | the top's 70 ps, the 300 ps output delay and | the result   | sign-off command's at_mean_arrival), and | in the signoff run of      | and        |
|     | 20 ps uncertainty make 690 ps against 678 ps | ports)       | the chip aligns its clock to that        | msl_top, and the flat      | budgets,   |
|     | before any clock delay, and budgets counted  |              | arrival, an integration requirement. R9  | timing script              | run 21)    |
|     | from the edge at the clk pin add R9's        |              | is budgeted from its own clock pin at    |                            |            |
|     | insertion delay on top.                      |              | 270 ps, so R9 with 5% OCV (284 ps), 70   |                            |            |
|     |                                              |              | ps, 300 ps and 20 ps make 674 ps.        |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 14  | Key inputs without a hold budget. A key may  | Target (hold | The key ports get minimum input delays   | Top's sign-off timing      | passes     |
|     | change at 0 ps, while R1 captures one        | at FF)       | of 0 ps against the same reference, at   | (hold at FF, port skew) in | (sign-off, |
|     | insertion delay later, so budgets counted    |              | the top and at the lane, and the key     | the signoff run of         | flat and   |
|     | from the edge at the clk pin hide a hold     |              | paths carry the hold buffers they need.  | msl_top, and the flat      | budgets,   |
|     | miss.                                        |              |                                          | timing script              | run 21)    |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 15  | Write bus to lane 3 longer than a period.    | Target       | The engine loads the bus data two edges  | Top's sign-off timing, the | passes     |
|     | The bus runs about 600 um from the engine's  | (setup at    | before it raises an enable and holds it  | flat timing script, and    | (bench,    |
|     | registers to lane 3 through three repeater   | SS)          | while an enable is up, so the data lines | the testbench's bus check  | top        |
|     | segments in the channels. Extracted at       |              | are two-cycle paths into the lanes (plan | in every run (make         | timing)    |
|     | sign-off, the data reached u_lane3 104 ps    |              | section 6). Found by the project's own   | bench-checks shows the     |            |
|     | late (run 11), while the flow's estimate     |              | sign-off run.                            | check catching bad bus     |            |
|     | showed 5 ps.                                 |              |                                          | sequences)                 |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 16  | Lanes clocked later than the top's           | Target (flat | The finish stage aims the lane pins      | The flat timing script     | passes     |
|     | registers. Flat timing counts the key        | setup at SS) | again on extracted wires, takes out the  | (make flat-timing) and the | (flat +8.3 |
|     | budgets from the mean over all registers, of |              | hold padding that the fast corner can    | top's sign-off timing      | ps, run    |
|     | which the lanes hold 77%. With the lane pins |              | spare on the key chains before and after |                            | 20)        |
|     | 19 to 32 ps late on extracted wires, every   |              | the routed repair, and repairs the paths |                            |            |
|     | key read 20 to 27 ps worse flat than at the  |              | into the lanes to 15 ps (plan sections   |                            |            |
|     | top, and the top's hold padding on the key   |              | 11 and 13). Found by the project's flat  |                            |            |
|     | chains left no room: -19.0 ps into u_lane0   |              | timing.                                  |                            |            |
|     | (run 15).                                    |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 17  | Lane clocks apart at FF while aligned at SS. | Target (lane | Matched trunks: every lane trunk has the | The lane port budget       | passes     |
|     | The nearest lane made up its trunk delay     | budgets at   | farthest one's length, a shorter one     | measure (make measure) in  | (pins      |
|     | with ten delay cells and the farthest with   | SS)          | zigzagging along the channel east of its | all four placements, and   | within 9.0 |
|     | 515 um of trunk wire; cells slow down more   |              | pin, and the finish stage trims each pin | the flat timing script     | ps at FF,  |
|     | than wires from FF to SS, so with the pins   |              | to 2.5 ps of its aim by the flavor of    |                            | run 21)    |
|     | within 4 ps at SS the nearest lane came 18.5 |              | the buffers ahead of it (plan section    |                            |            |
|     | ps before the farthest at FF, its result     |              | 11). Found by the project's lane port    |                            |            |
|     | ports needed that much more hold padding at  |              | budget measure.                          |                            |            |
|     | the top, and its result budget missed by 4.5 |              |                                          |                            |            |
|     | ps with every other lane passing (trial on   |              |                                          |                            |            |
|     | run 17).                                     |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 18  | Shift-mode budgets leave the top nothing.    | Target (lane | The lane takes 3.3 ns each way in mode   | The signoff run of         | passes     |
|     | The lane gave the outside 3 ns each way in   | budgets,     | shift, 300 ps more than the top gives    | msl_lane in mode shift,    | (lane,     |
|     | mode shift, and so did the top, so that the  | shift)       | the outside (plan section 13.3); the     | and the lane port budget   | measure,   |
|     | top's port buffers, hold chains and the      |              | lane's shift paths keep over 6 ns of     | measure                    | run 21)    |
|     | key_slot fan-out had 0 ps: the budget        |              | slack. Found by the project's lane port  |                            |            |
|     | measure missed by 38 to 148 ps in every      |              | budget measure.                          |                            |            |
|     | placement (run 17).                          |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 19  | The top's own scan outputs read worse flat   | Target (flat | While the top's repair runs, its own     | The flat timing script     | passes     |
|     | than at the top. Their budgets count from    | hold and     | scan outputs carry 45 ps of setup and 35 | (make flat-timing)         | (run 21)   |
|     | the mean arrival, a top register at the top  | setup)       | ps of hold in hand in their output       |                            |            |
|     | and a lane register flat, which shares only  |              | delays (plan section 13.5). Found by the |                            |            |
|     | the root with the launch. In run 20's first  |              | project's flat timing.                   |                            |            |
|     | trial flat timing read scan_out[35] at -1.1  |              |                                          |                            |            |
|     | ps of hold at FF where the top read 37.2 ps, |              |                                          |                            |            |
|     | and with hold padding alone scan_out[34] at  |              |                                          |                            |            |
|     | -11.0 ps of setup at SS.                     |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 20  | SRAM clocks off their aims. Each lane macro  | Target       | A pin buffer beside each macro clock pin | The clock measure (make    | passes     |
|     | hung at the end of the wire from its tap,    | (clock skew, | keeps the macro load off the tap wire,   | measure) against the clock | (run 21)   |
|     | up to 164 um from an early tap, and the      | clock-pin    | and every macro is aimed again after     | plan at SS and FF, and its |            |
|     | placement estimate priced that wire at twice | slew)        | global routing with delay buffers ahead  | clock-pin slew check at TT |            |
|     | its routed delay: routed cuckoo macros came  |              | of it (plan section 11). The measure     |                            |            |
|     | 146 ps before the registers against an aim   |              | holds each SRAM to 5% of the period from |                            |            |
|     | of 60 ps, with 164 ps of slew at the pin,    |              | its aim. Found by the project's clock    |                            |            |
|     | and the top's count macro 58 ps late against |              | measure and a probe of the routed lane.  |                            |            |
|     | +20 ps (run 20).                             |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 21  | Lone top registers clocked early. The tree   | Target       | On the extracted routes of the finish    | The clock measure (make    | passes     |
|     | builder put the reset distribution registers | (clock skew) | stage, a top register more than 15 ps    | measure) of the top and    | (run 22,   |
|     | in the lane channels on chains of buffers of |              | from the mean at SS or FF takes slower   | the flat design at SS and  | 23.5 ps    |
|     | their own, 22 to 30 ps before the top's      |              | or faster threshold flavors of the       | FF                         | flat at    |
|     | mean, and flat timing at FF, where the lanes |              | buffers that clock it alone (plan        |                            | FF)        |
|     | move the mean 5.6 ps later, read             |              | section 11). Found by the project's      |                            |            |
|     | u_reset.lane3_rst_n 35.5 ps early against    |              | clock measure.                           |                            |            |
|     | 33.9 ps (run 21).                            |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 22  | Lane fast view with slow delays. With        | Target (hold | Each corner's view is written in a       | The lane views check (make | passes     |
|     | several corners loaded in one session, the   | at the top)  | session of its own (integration notes,   | check-views-msl_lane, in   | (run 22    |
|     | lane's FF timing view would take the slow    |              | section 7). A check of the three views   | CI and make measure)       | views, FF  |
|     | corner's clock-to-output (for res_valid 398  |              | holds every lane output's fastest FF     |                            | at most    |
|     | ps in run 22's SS view against 236 ps in its |              | clock-to-output below 0.8 of its SS one, |                            | 0.594 of   |
|     | FF view), and the top's hold repair and      |              | with TT between; it refuses a fast view  |                            | SS)        |
|     | sign-off would then read every path out of a |              | that equals the slow one (make measure-  |                            |            |
|     | lane far easier than it is, hiding hold      |              | refuses). Found from the sign-off        |                            |            |
|     | misses at the top.                           |              | command's closing notes.                 |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 23  | Cut window fetch blocks the port. A          | Interface    | While the core abandons a request, the   | +test=cut_fetch (the cut   | passes     |
|     | WIN_INDEX write cut by reg_rst_n while its   | (port        | register file withdraws a window fetch   | during the clearing and    | (bench,    |
|     | fetch waited for the engine (the clearing    | blocked up   | that the engine has not started and      | during the planning of     | run 24)    |
|     | after rst_n, or a long planning) kept the    | to 2,048     | reports the access done; a started fetch | cuckoo_fill's failing      |            |
|     | core's handshake until the engine served the | cycles)      | ends within three cycles (plan section   | insert), which fails on    |            |
|     | fetch, so the first read after reg_rst_n,    |              | 7.3; Interface Specification, section    | the RTL before the change  |            |
|     | launched at F + 2, was acknowledged after F  |              | 6.2). Found by a probe of the register   |                            |            |
|     | + 246 in the clearing and F + 121 in a       |              | port after RTL freeze.                   |                            |            |
|     | failing insert's planning, against F + 5 or  |              |                                          |                            |            |
|     | F + 6.                                       |              |                                          |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
| 24  | Port chains over the lane budgets after a    | Target (lane | A chain of hold buffers alone keeps the  | make measure (lane port    | passes     |
|     | new top layout. On the top laid out again    | port         | one that meets its port. A scripted ECO  | budgets in all four        | (run 24)   |
|     | for row 23, flat timing read six key and     | budgets,     | at the end of the top's finish stage     | placements), flat timing,  |            |
|     | scan chains into lane 0 and one result chain | port         | gives nine named chain buffers their     | and the sign-off command's |            |
|     | out of lane 2 over the lane port budgets at  | buffers)     | faster flavor and removes two hold       | electrical and slack       |            |
|     | SS, by up to 5.9 ps (key0_src[85]), and the  |              | buffers where the sign-off command kept  | checks of the top          |            |
|     | finish stage's removal of surplus hold       |              | hold to spare (plan section 13.4); the   |                            |            |
|     | buffers left two key ports (key2_grp[82],    |              | top's fast-corner hold is then 0.4 ps at |                            |            |
|     | key3_grp[81]) with no buffer before the lane |              | key0_grp[56]. Found by make measure and  |                            |            |
|     | pins.                                        |              | the sign-off command's electrical check. |                            |            |
+-----+----------------------------------------------+--------------+------------------------------------------+----------------------------+------------+
