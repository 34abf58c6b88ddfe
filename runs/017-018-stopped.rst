Runs 017 and 018: stopped
=========================

Both runs began from run 016's routed database in a fresh clone, with run
016's stage files copied into an empty build folder, and were stopped by
hand.

Run 017, at commit ``905ef90`` (the pin ECO stage's antenna margin of 10%),
reran the extraction of the routed database and the ECO stage, whose
database came out byte for byte run 016's, and the pin ECO stage (60 gate
pins within 10% of an antenna limit or over it in its first pass, 6 in round
1). Its sign-off had read the same electrical miss as run 016 (bank a1
``A_DIN[19]`` at 0.6147 ns and ``A_DIN[51]`` at 0.6097 ns against 0.5952 at
slow) when it was stopped during DRC, since the two-pass pin ECO stage
would replace its result.

Run 018, at ``64889e3`` (the two-pass pin ECO stage), was stopped twice.
First at its start, because the extractions depended on
``flow/extract.tcl`` by date and reran in the fresh clone together with the
ECO stage (18 minutes); ``3f484a9`` puts them on content stamps. Then in its
second pin ECO pass, after a trial of that pass on run 016's final database
had stopped at the first antenna diode: ``odb::dbInst_create`` returned NULL
for a diode name that the first pass had already used (``invalid command
name "NULL"`` from ``$diode findITerm A`` in ``insert_antenna_diodes``).
``41b17d9`` names the diodes after the pass. Run 019 follows.
