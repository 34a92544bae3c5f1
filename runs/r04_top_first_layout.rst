==============================
Run 04: First top layout
==============================

The top was placed with four copies of the lane abstract and routed
(commits acffc65 to ed47b4d). At placement the paths into the lanes' write
pins missed by up to 1,065 ps, because the write bus ran from registers in
the middle of the band to all four lanes. The bus registers were fixed at
the band's south edge with repeaters above each lane, which brought those
paths to -291 ps at placement and -93 ps on global routes (commit 128aa9e).

The first detailed route left 56 violations in the pin channels of the
256x256 shadow pairs. Widening those channels from 20 to 30 um gave a route
with none (commit ed47b4d). The routed top had the figures in the next
table (SS, extracted, ps).

=================  =======
Group              Slack
=================  =======
Lane pins          -129
Engine             -138
Register port      -157
Worst hold (FF)    -3.5
=================  =======

The register-port misses are on the core-side handshake and register file;
the engine misses are in the cuckoo scan and the count update, which the
engine's author pipelined further afterwards.
