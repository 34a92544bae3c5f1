===================
Antigorite-MSL Runs
===================

Each run that decided something is listed in the next table. Slack figures
are the layout tool's extracted timing at SS (setup) and FF (hold) unless
marked (S) for the sign-off command or (F) for the flat timing script; n/r
means the figure was not read in that run.

====  ========================  ==============  ========  =========  ========  ========  =====  ============  ====================
Run   Level and change          Stage reached   WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)    Record
====  ========================  ==============  ========  =========  ========  ========  =====  ============  ====================
01    both, first synthesis     synthesis       n/r       n/r        n/r       n/a       n/a    26,706 lane   r01_first_synthesis
02    lane, S = 16              detailed route  -8.4      -365       -1.7      none      0      n/r           r02_lane_first_layout
03    lane, SRAM clock taps     detailed route  -11.2     -519       -2.6      none      0      n/r           r03_lane_sram_clock_level
04    top, first layout         detailed route  -157.3    -54,342    -3.5      n/r       0      n/r           r04_top_first_layout
05    lane, sign-off trial      sign-off        -17.6     n/r        +0.6      none      0      49,151 die    r05_lane_signoff_trial
06    both, flat timing         flat timing     -181.2    n/r        -22.2     n/a       n/a    n/a           r06_flat_timing_first
07    lane, new RTL and taps    finished, GDS   +0.5      0          +8.2      n/r       0      n/r           this table
08    top, lane clock delays    detailed route  -135.2    -7,188     -15.8     n/r       0      230,734 cell  this table
09    lane at 63%, sign-off     sign-off        +3.6 (S)  0          +5.5 (S)  none      0      43,791 die    r07_lane_whole_signoff
10    top, trunks and engine    detailed route  -102.5    -3,826     +2.7 (F)  none      0      n/r           r08_top_clock_and_engine
11    both, whole sign-off      sign-off        -104.3 S  n/r        pass (S)  none      0      see csv       r09_whole_signoff
12    lane, parity ECO          sign-off        +3.8 (S)  0          +7.0 (S)  none      0      43,791 die    r11_parity_eco
13    top, bus, port buffers    sign-off, part  +5.5 (S)  0          +5.4 (S)  n/r       0      n/r           r12_top_write_bus_and_port_buffers
14    top, M8 and M9 grid       detailed route  +5.0      0          +11.0     n/r       0      n/r           r10_top_ir_standin
15    top, whole sign-off       sign-off        +7.4 (S)  0          +8.9 (S)  n/r       0      260,928 die   r13_top_whole_signoff
16    both, clean checkout      sign-off        +7.4 (S)  0          +8.9 (S)  n/r       0      260,928 die   r14_clean_checkout_signoff
17    top, key chains           finished, GDS   +14.0     0          +11.0 S   n/r       0      260,928 die   r15_top_key_chains
18    both, whole sign-off      sign-off        +9.8 (S)  0          +11.0 S   n/r       0      260,928 die   r16_whole_signoff_run17
19    top trunks, port budgets  sign-off        +16.8 S   0          +9.1 (S)  n/r       0      260,928 die   r17_port_budgets
20    R6 reserve, top reserves  sign-off        +12.0 S   0          +5.6 (S)  n/r       0      260,928 die   r18_r6_reserve
21    SRAM clock aims           sign-off        +14.6 S   0          +2.5 (S)  n/r       0      260,928 die   r19_sram_clock_aims
22    lone regs, clean build    sign-off        +13.3 S   0          +2.6 (S)  n/r       0      260,928 die   r20_lone_register_clocks
23    GDS dates, clean build    sign-off        +13.3 S   0          +2.6 (S)  n/r       0      260,928 die   r21_stream_dates
24    register port, new top    sign-off        +7.6 S    0          +0.4 (S)  n/r       0      260,928 die   r22_register_port_repair
====  ========================  ==============  ========  =========  ========  ========  =====  ============  ====================

Run 07 (commit 7471a7f) took the lane RTL with the fold stash compare over
R2 and R3 and the cuckoo hash in R4 (commit c295cd7), hung each SRAM clock
buffer at the tree net whose arrival is nearest its aim (fold macros at the
mean register arrival, cuckoo macros 60 ps ahead), buffered ``scan_en``
under case analysis and repaired on extracted routes. Per stage: R1 +0.5,
R2 +16.7, R3 +46.1, R4 +54.2, R5 +51.7, R6 +43.4, R7 +128.5, R8 +211.7,
R9 +111.3 ps. No whole sign-off ran on it, and its timing views were not
written by the last views run.

Run 08 (commit f318d30) delayed each lane clock pin to the top's mean
arrival (lane paths -129 to -47 ps) and fanned ``key_slot`` out on a star of
repeaters. Hold repair stopped at its buffer limit after about 18,000
buffers, and the worst setup path is the engine's ``scan_index`` decode into
the window data, about 720 ps of logic in one cycle, which needs an RTL
change. The top's ``6_final`` is older than these routed stages.
