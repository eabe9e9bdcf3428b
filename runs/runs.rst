============
Run Table
============

The following table lists every run that decided something. Timing is at
the slow corner for setup and the fast corner for hold, in the functional
mode unless the note names another. Area is cell area with macros. Figures
from placement or earlier use ideal clocks and estimated wires.

====  ==========  ===============  =========  =========  ===========  =========  ======  ===========  =====================================
Run   Commit      Stage reached    WNS (ps)   TNS (ps)   Hold (ps)    Overflow   DRC     Area (um2)   Note
====  ==========  ===============  =========  =========  ===========  =========  ======  ===========  =====================================
001   8be39a1     synthesis        +4         0          n/a          n/a        n/a     18,503.5     8 banks kept; 6 banks 15,710.9
002   8be39a1     placement        +49.0      0          n/a          n/a        n/a     20,110.8     outline set to 322 x 161 um
003   76451ad     RTL bench        n/a        n/a        n/a          n/a        n/a     n/a          2.529 cycles per descriptor
004   76451ad     sign-off         +59.4      0          +6.3         0          0       20,936.2     shift hold -131.5, IR 9.6%
005   4ba596a     sign-off (part)  +76.5      0          +8.7         0          0       n/a          shift hold +4.5, IR 1.42%
006   d22a0ac     RTL bench        n/a        n/a        n/a          n/a        n/a     n/a          review cases C1-C6, probe, wrap run
007   d90679d     sign-off         +67.5      0          +8.0         15         0       20,936.1     27 pass; goals open (2.529)
008   51cedf0     ECO sign-off     +87.3      0          +8.8         n/a        0       21,170.5     28 pass; goals open
009   d8dea4b     RTL bench        n/a        n/a        n/a          n/a        n/a     n/a          2.959 cycles per descriptor, linked
010   74009fc     RTL bench        n/a        n/a        n/a          n/a        n/a     n/a          3.094 and 2.720, cores of 8-24 cycles
011   4fc0696     RTL bench        n/a        n/a        n/a          n/a        n/a     n/a          2.522 and 2.547, cores of 8-40 cycles
012   40544b3     RTL bench        n/a        n/a        n/a          n/a        n/a     n/a          2.382 and 2.010, cores of 8-40 cycles
013   7ab60a9     RTL bench        n/a        n/a        n/a          n/a        n/a     n/a          2.425 and 1.597, cores of 8-24 cycles
014   bfd3a58     sign-off         +69.5      0          +1.2         43         0       23,426.3     27 pass; goals open (2.411)
014   1eedbb7     ECO sign-off     +26.9      0          +5.4         n/a        0       23,765.5     28 pass; goals open (2.411)
015   174cadf     sign-off (part)  +64.9      0          +9.4         49         n/a     22,398.5     hold cells 2,111; clock check pass
016   fed033b     sign-off         +64.9      0          +9.4         49         0       22,398.5     27 pass; goals open (2.411)
016   fed033b     ECO sign-off     +35.0      0          +9.5         n/a        0       22,739.5     28 pass; goals open (2.411)
017   264ef83     rate estimate    n/a        n/a        n/a          n/a        n/a     n/a          1.945 as the bench admits; not built
018   9065dc0     ECO (part)       +35.8      0          +9.6         n/a        n/a     n/a          4 checks pass; no cell moved
019   8df8269     sign-off (part)  +64.1      0          +9.1         41         n/a     22,333.9     clock gates in LVT; insertion 278.3
019   8df8269     ECO (part)       +27.4      0          +9.2         n/a        n/a     n/a          4 checks pass; insertion 285.8
020   1ef71c6     sign-off         +64.1      0          +9.1         41         0       22,333.8     27 pass; goals open (2.411)
020   1ef71c6     ECO sign-off     +27.4      0          +9.2         n/a        0       22,661.9     28 pass; goals open (2.411)
021   b7d7ccb     sign-off (part)  +53.8      0          +9.4         n/a        n/a     n/a          spares; hold cells 2,988
021   b7d7ccb     ECO (part)       +36.9      0          +10.2        n/a        n/a     n/a          spares kept; clock check pass
022   e460227     metal sign-off   +36.6      0          +9.8         n/a        0       22,911.5     27 pass; crossings name, record
023   491679b     sign-off         +64.5      0          +9.6         37         0       22,565.7     27 pass; goals open (2.411)
023   491679b     ECO sign-off     +36.6      0          +9.8         n/a        0       22,911.7     28 pass; goals open (2.411)
023   491679b     metal sign-off   +36.6      0          +9.8         n/a        0       22,911.7     28 pass; goals open (2.411)
024   69ed236     RTL bench        n/a        n/a        n/a          n/a        n/a     n/a          2.399 to 2.456, seeds 1 to 6
025   945c5d7     RTL bench        n/a        n/a        n/a          n/a        n/a     n/a          2.395 to 2.466, seeds 1 to 6
025   945c5d7     sign-off         +59.6      0          +9.6         55         0       22,637.3     26 pass; slew fail (345), goals open
025   945c5d7     ECO sign-off     +43.4      0          +9.8         n/a        0       22,980.7     27 pass; slew fail (362), goals open
025   945c5d7     metal sign-off   +43.0      0          +9.8         n/a        0       22,980.7     27 pass; slew fail (362), goals open
025   c6ba816     sign-off (part)  +60.6      0          +9.3         n/a        n/a     n/a          slew fix: electrical, slack pass
025   c6ba816     ECO (part)       +37.1      0          +9.4         n/a        n/a     n/a          slew fix: electrical, slack pass
025   c6ba816     sign-off         +60.6      0          +9.3         n/a        0       22,637.3     slew fix: 28 pass; goals open
026   200b0c9     sign-off         +58.5      0          +9.4         65         0       23,198.2     27 pass; clock check fail, goals open
026   200b0c9     ECO sign-off     +33.2      0          +9.7         n/a        0       23,464.5     28 pass; clock check fail, goals open
026   200b0c9     metal sign-off   +33.2      0          +9.7         n/a        0       23,464.5     28 pass; clock check fail, goals open
026   0e16d2e     sign-off (part)  +57.5      0          +10.4        62         n/a     n/a          new tree: skew 40.3, insertion 255.2
027   a9a154f     sign-off         +57.5      0          +10.4        62         0       23,100.4     26 pass (lock n/a); goals open
027   a9a154f     ECO sign-off     +40.1      0          +10.7        n/a        0       23,338.4     28 pass; goals open
027   a9a154f     metal sign-off   +39.9      0          +10.8        n/a        0       23,338.4     28 pass; goals open
028   5be8027     sign-off         +57.5      0          +10.4        62         0       23,100.4     27 pass; goals open
028   5be8027     ECO sign-off     +40.1      0          +10.7        n/a        0       23,338.4     28 pass; goals open
028   5be8027     metal sign-off   +39.9      0          +10.8        n/a        0       23,338.4     28 pass; goals open
029   f6761e8     sign-off         +67.2      0          +9.8         165        0       23,425.9     26 pass; crossings fail, goals open
030   38373f4     sign-off         +67.1      0          +10.5        195        0       23,425.7     27 pass; goals open
030   38373f4     ECO sign-off     +33.8      0          +10.6        n/a        0       23,690.8     28 pass; goals open
030   38373f4     metal sign-off   +33.8      0          +10.6        n/a        0       23,690.8     28 pass; goals open
====  ==========  ===============  =========  =========  ===========  =========  ======  ===========  =====================================

Run 001's slack is the synthesis tool's estimate of the layout. Run 004's
overflow is that of detailed routing (global routing left 111 tracks on
edges with spare capacity), and its DRC count is the router's and the deck's
markers beyond those of a stock block. Run 005 ran only the checks that the
layout can change, and its DRC count is the router's alone. Run 007's
overflow is that of global routing (detailed routing left none), and its area
is the sign-off command's cell area of 11,385.6 um2 with the 9,550.5 um2 of
the macros.

Run 014 is the release run, which built the frozen design and the ECO
from a clean checkout and signed both off. Its hold figure is the worst of
every mode and corner, which lies in the shift mode at SS, and at FF in the
functional mode it is +16.7 ps. Its overflow is that of global routing
(detailed routing left none), and its area is the sign-off command's cell
area of 13,875.8 um2 with the macros. The ECO's row is its second sign-off
run, on commit ``1eedbb7`` and the same ECO database, after the first had
failed on the frozen-placement exceptions. Its hold figure also lies in the
shift mode at SS.

Run 015 ran only the timing and electrical checks on its last layout,
whose flow was that of commit ``174cadf``. Run 016 is the release run of
release 1.0.1, which built the same layout and the ECO from a clean
checkout and signed both off on one commit. Its hold figures are the worst
of every mode and corner, and its overflow is that of global routing
(detailed routing left none).

The notes of runs 010 to 013 give the rate of the linked stream and then
that of the unlinked stream. Runs 011 and 012 used the bench of their own
commit, and runs 010 and 013 that of commit ``64706b0``.

Run 017 changed no RTL. It probed the RTL of commit ``fed033b`` again and
estimated the changes of the fourth attempt at the linked stream's rate.
Its note gives the estimate, with seed 1, of the best design that the
testbench's exact checks admit.

Run 018 ran the ECO of commit ``9065dc0`` on the frozen layout of run 016,
rebuilt at four threads, and only the sign-off checks ``slack``,
``frozen``, ``electrical`` and ``clocks`` on it, which passed. Its repair
moved no frozen cell, where run 016's moved 69.

Run 019 rebuilt the frozen layout with the clock gates in LVT and ran only
the sign-off checks ``slack``, ``electrical`` and ``clocks`` on it, and
``slack``, ``frozen``, ``electrical`` and ``clocks`` on its ECO, which
passed. Its frozen hold figure lies at FF in both modes, its overflow is
that of global routing, and its area is the size report's cell area with the
macros.

Run 020 is the release run of release 1.0.2, which built the layout of run
019's change and the ECO from a clean checkout and signed both off on one
commit. Its hold figures are the worst of every mode and corner, and its
overflow is that of global routing (detailed routing left none).

Run 021 ran the timing and design checks of sign-off on its first layout
with spares, before the APB domain's second spare flip-flop. Run 022's
sign-off failed on the crossings entry of the new APB register, named by
its RTL name while the layout keeps the spare's name, and on the record
check, which needs a release run. Run 023 is the release run of release
1.1, which built the frozen design with its spare cells, the late kit ECO
and the metal ECO from a clean checkout and signed all three off on one
commit. Its hold figures are the worst of every mode and corner, its
overflow is that of global routing (detailed routing left none), and its
area is the sign-off command's cell area with the macros.

Run 024 ran the linked stream of the workload run alone with seeds 1 to 6
on the RTL and testbench of release 1.1, and gives the spread of its rate
over seeds.

Run 025 is the release run of release 1.2, which built the frozen design,
the late kit ECO and the metal ECO from a clean checkout and ran sign-off on
all three on one commit. Its setup figures are those of flip-flops, since
sign-off's own figure is 0 at a scan lockup latch that borrows. Its RTL
bench row is the linked stream with seeds 1 to 6 on its RTL, and its
partial rows are sign-off's parasitics, electrical and slack checks of the
slew fix in the working build, after the run, and its last row the whole
sign-off of the frozen design with the fix in that build.

Run 026 was the first release run of release 1.3 and failed the project's
clock check on all three databases. Its partial row is the frozen design
of commit ``0e16d2e`` with the present clock tree, laid out in a working
build at eight threads, with sign-off's parasitics, electrical, slack and
clocks checks and the project's clock check (section 6 of its record).

Runs 027 and 028 are release runs of release 1.3 with the present clock
tree. Run 027, on commit ``a9a154f``, passed all 45 steps, but its clone
had no copy of the locked limits at the start, so its frozen
configuration's lock check did not apply; a lock-only sign-off run on the
same clone passed. Its build folder was lost with the machine before its
layout picture and figure table were copied. Run 028, on commit
``5be8027``, whose only change is the pending goal rows, repeated it on a
new machine with the locked limits in place, and every figure compared
gave the same value.

Runs 029 and 030 are release runs of release 1.3 with intake's list of
running tasks that read. Run 029, on commit ``f6761e8``, failed sign-off's
crossing check in the frozen design, where a lockup latch followed a
synchronizer's first stage in a scan chain, and was stopped before the
ECOs. Run 030, on commit ``38373f4``, has the scan stitch rule that mends
it, and is the release run of release 1.3. The overflow of both is that
of global routing (detailed routing left none).
