=================================
Sueca-TSU Credit Excess Flag
=================================

The ECO design of Sueca-TSU adds one status bit, ``STATUS.CREDIT_EXCESS``,
to the frozen block. It is set when a credit returned on the dispatch link
cannot belong to any word still out with the cores. The change is made as a
metal-only ECO from spare cells on the routed database of the late kit ECO,
so the frozen RTL stays as it is and the change is kept as a patch that is
applied to a copy of it. Everything that this document does not state is as
in the interface specification.

Edges are rising edges of ``core_clk`` unless a rule names ``apb_pclk``, and
"sampled high at edge e" has the meaning of the interface specification.


1 Reason
========

A core reset discards every task in flight and restarts the credit counter
at ``CREDIT_INIT``, but the cores that received words before the reset still
return their credits afterwards. Such a credit is counted on top of the
restarted credits, so the cluster then holds more credits than it has
buffer entries, and a core can be sent more words than it can take. The
flag lets software see that this happened, and clear it once it has
restored the credits, for example by resetting the cores with the block.
While words are out, a surplus credit cannot be told from the others. The
flag is set once the count shows the surplus, at the latest when every word
is home and the next credit returns.


2 Registers
===========

2.1 Register Map
----------------

Only the row of ``STATUS`` changes in the register map of the interface
specification, section 7.2. It reads as follows.

======  ======  ======  ======  ===========  ==================================
Offset  Name    Access  Domain  Reset        Contents
======  ======  ======  ======  ===========  ==================================
0x00C   STATUS  RO/W1C  core    0x0000_0002  [0] DROPPED, [1] IDLE,
                                             [2] CREDIT_EXCESS,
                                             [25:16] TASKS_IN_FLIGHT
======  ======  ======  ======  ===========  ==================================

The reset value is unchanged, because the flag is 0 at every core reset.

2.2 Field
---------

The field table of the interface specification, section 7.3, gains the
following row.

======================  ==================================================
Field                   Behaviour
======================  ==================================================
STATUS.CREDIT_EXCESS    Set by every excess credit (section 3.2), sticky.
                        Writing 1 clears it, and writing 0 has no effect.
======================  ==================================================

``DROPPED`` and ``CREDIT_EXCESS`` are cleared independently. A write of
``0x0000_0004`` clears only ``CREDIT_EXCESS``, a write of ``0x0000_0001``
only ``DROPPED``, and a write of ``0x0000_0005`` both at one core edge.


3 Credits
=========

3.1 Counting Edges
------------------

The credit rules of the interface specification, section 5.2, stay as they
are. The following timing of the counter, which they imply, is needed to
place the flag exactly.

Let R be the first edge after a core reset at which ``cmpl_ready`` is
sampled high. With ``INTAKE_EN`` at 1 it is also the first edge at which
``desc_ready`` is sampled high. The counter is loaded from the core
domain's copy of ``CREDIT_INIT`` at edge R - 1, the load edge.

A credit whose ``disp_credit`` is sampled high at edge r is counted or
ignored at edge r + 1, its counting edge, if r is R - 1 or later and edge
r + 1 comes before edge e0 + 2 of the next core reset (the interface
specification, section 8.1). A credit sampled high at edge R - 2 or earlier
is discarded, since the counter is held at 0 until the load edge and loaded
at it. This narrows the interface specification, section 8.3, in which a
credit sampled before edge R may or may not be counted. It is an amendment of
the interface specification, sections 5.2, 8.1 and 8.3, that the frozen
counter already follows, and the flag's testbench checks it at edge R - 1.

A word takes its credit two edges before its ``disp_valid`` is sampled high.
Let C(k) be the count after edge k. Then C(R - 1) is the loaded value, and
for every later edge k

::

    C(k) = C(k-1) + a(k) - p(k)

where p(k) is 1 if a word's ``disp_valid`` is sampled high at edge k + 2,
and a(k) is 1 if ``disp_credit`` was sampled high at edge k - 1 and either
C(k-1) is below 127 or p(k) is 1. A credit with a(k) at 0 is ignored.
``CREDITS`` reads C at one core edge.

3.2 Excess Credits
------------------

The new rule is the following.

* A credit is excess if, just before its counting edge r + 1, the count
  C(r) is at least the core domain's copy of ``CREDIT_INIT`` as it stands
  just before that edge. ``STATUS.CREDIT_EXCESS`` is set at the counting
  edge.

A credit counted when no word takes one at the same edge is therefore
excess exactly when it raises the count above ``CREDIT_INIT``, and a credit
ignored at the ceiling of 127 is always excess. A credit counted at the edge
at which a word takes one is judged on the count before that edge. If that
count is at least ``CREDIT_INIT``, every credit was at home, and the
returned credit cannot belong to the word that takes one at that edge, so it
is excess although the count does not rise.

The first credit counted after a core reset, at edge R or later, is excess
if no word has taken a credit before its counting edge, since the count then
equals ``CREDIT_INIT``. A credit sampled at edge R - 1 is always excess for
this reason. A credit that is discarded, because it was sampled during the reset,
during initialization or at edge R - 2 or earlier, never sets the flag.

With ``CREDIT_INIT`` at 0 every counted credit is excess. With
``CREDIT_INIT`` at 127 only a credit that arrives at a count of 127 is
excess.


4 Clear and Read
================

4.1 Write One to Clear
----------------------

A write of ``STATUS`` is taken by the core domain at one core edge T within
its request and acknowledge round trip (the interface specification,
section 7.1). With bit 2 of ``apb_pwdata`` at 1 the flag is cleared at edge
T. With bit 2 at 0 the flag is unchanged. An excess credit whose counting
edge is T leaves the flag set, as a dropped completion does for
``DROPPED``, so no excess goes unseen.

Edge T follows the ``apb_pclk`` edge at which the write's setup phase is
sampled, and precedes the ``apb_pclk`` edge at which the write completes.
An excess credit counted before the first of these edges is therefore
cleared by the write, and one counted at or after the second leaves the flag
set. For one counted between them the order is free.

A write of ``STATUS`` while the core domain is in reset or initializing
completes with ``apb_pslverr`` high and clears nothing (the interface
specification, section 8.4).

4.2 Read
--------

A read of ``STATUS`` returns the flag as it stood at one core edge within the
round trip, like every core-domain register. An excess credit counted before
the ``apb_pclk`` edge at which the read's setup phase is sampled is seen by
the read, and one counted at or after the edge at which the read completes
is not. For one counted between them either value can be returned.


5 Resets
========

5.1 Core Reset
--------------

With e0 as in the interface specification, section 8.1, the flag is 0 from
edge e0 + 2 on, the first edge at which the reset takes effect, as every
other core-domain register is. It stays 0 through the reset and
initialization, and is next set by the first excess credit counted at edge R
or later. A credit sampled at edge e0 is still counted at edge e0 + 1 and
can set the flag there, but the reset clears it at the next edge, so no
access reads it (section 8.4 of the interface specification).

5.2 APB Reset Alone
-------------------

An APB reset alone never changes the flag, since the flag is held in the
core domain and is reset only by a core reset.

It can abandon a pending write of ``STATUS``. Let a0 be the first
``apb_pclk`` edge at which the APB domain's synchronizer samples
``apb_presetn`` low. A write is sent to the core domain at the
``apb_pclk`` edge after its setup phase is sampled, unless the previous
access to a core-domain register is still being acknowledged, and is then
held for at least one ``apb_pclk`` period, which is longer than the core
domain needs to take it. The write therefore clears as stated in section
4.1, although it never completes, in the first case of the following table.

=========================================  ===================================
Setup phase of the abandoned write         Flag
=========================================  ===================================
Sampled at a0 or earlier, and 3 or more    Cleared at a core edge before a0 + 2
``apb_pclk`` edges after the completion
of the previous core-domain access
Sampled at a0 or earlier, less than 3      Cleared or unchanged, the order is
edges after that completion                free
Sampled after a0                           Unchanged
=========================================  ===================================

These cases assume that the core domain is running and initialized. The
same holds for ``DROPPED`` in the ECO design, as in the frozen one, and the
table amends the interface specification, section 8.2, for both bits.

An APB reset also returns the APB domain's ``CREDIT_INIT`` to 0x10, and the
core domain keeps its copy until the next write of ``CTRL`` or
``CREDIT_INIT``, which sends both registers (the interface specification,
section 7.4), or until the next initialization. After such a write the
flag judges credits against 0x10 while the count still runs from the value
loaded before. With a loaded value above 0x10, credits of words still out
then set the flag, and with one below it, an excess credit can go unseen.
After an APB reset alone, software should write ``CREDIT_INIT`` with the
value last loaded before it writes ``CTRL``, and clear the flag if a write
of ``CTRL`` came first.

5.3 First Access After a Reset
------------------------------

After a core reset, an access to ``STATUS`` completes with ``apb_pslverr``
high until the APB domain sees the core domain up again (the interface
specification, section 8.4). The first access that completes normally reads
the flag at 0, unless an excess credit was counted at edge R or later and
before the read was taken. A write of 1 in that access clears the flag as
stated in section 4.1.

After an APB reset, an access to ``STATUS`` that starts in the first
``apb_pclk`` cycle after the APB domain leaves reset completes normally
(the interface specification, section 8.3). It reads the flag as the core
domain holds it, set or not, and a write of 1 in it clears the flag.


6 CREDIT_INIT Between Initializations
=====================================

A write of ``CREDIT_INIT`` after initialization has ended changes the core
domain's copy when the core domain takes the update (the interface
specification, section 7.4). The count itself is unchanged until the next
initialization loads it. Every credit counted after the update, while the
count is at or above the new value, is excess by the rule of section 3.2.
A lower value can thus set the flag for credits that belong to words still
out, and a higher value hides excess credits until the count reaches it.
Software should change ``CREDIT_INIT`` only ahead of a core reset and clear
the flag after the initialization that follows.

A write of ``CREDIT_INIT`` during initialization is loaded by it or reaches
the core domain just after it, and the order is free (the interface
specification, section 8.4). In the second order the counter starts from
the old value and the copy holds the new one, as after a write between
initializations, and the flag follows the rule of section 3.2 with that
copy. Software should clear the flag after such an initialization.

At the edge at which the core domain takes the update, the comparison still
uses the old copy, and from the next edge on the new one. The interface
specification, section 7.4, gives the window in which the core domain takes
an update.


7 Concurrent Requests
=====================

The following table gives the outcome wherever the flag meets another
request on one edge or resource. Each case adds to the table of the
interface specification, section 9.

========================================  ==============================================
Case                                      Outcome
========================================  ==============================================
An excess credit and a write of 1 to      The flag stays set (section 4.1).
``CREDIT_EXCESS`` at one core edge
A credit that is not excess and a write   The flag is cleared.
of 1 at one core edge
A credit counted at the edge at which     The credit is excess. The count stays at
a word takes one (its ``disp_valid``      C(r), or at 127 at the ceiling.
sampled high two edges later), with the
count before that edge at least
``CREDIT_INIT``
The same, with the count before that      The credit is not excess, and the count
edge below ``CREDIT_INIT``                stays at C(r).
A credit at the ceiling of 127 with no    The credit is ignored and is excess.
dispatch at its counting edge
A credit sampled at edge e0 + 1 or later  Discarded, and the flag is unchanged
during a core reset, during               (0 from edge e0 + 2 on). A credit
initialization, or at edge R - 2 or       sampled at e0 is counted at e0 + 1
earlier                                   (section 5.1).
A credit sampled at edge R - 1            Counted at edge R, and excess.
A core reset alone                        The flag is 0 from edge e0 + 2 on, and stays
                                          0 until the first excess credit counted at
                                          edge R or later.
An APB reset alone                        The flag is unchanged. A pending write of
                                          ``STATUS`` clears by the table of section
                                          5.2. A later write of ``CTRL`` sends the
                                          reset value of ``CREDIT_INIT``, which the
                                          flag then judges against (section 5.2).
A write of ``CREDIT_INIT`` between        The count is unchanged. Credits counted at
initializations, or one that reaches the  or above the new value are excess, from the
core domain after the load edge           edge after the core domain takes it
                                          (section 6).
An excess credit during a read of         Seen or not, in a free order. The value
``STATUS``                                returned was valid at one core edge.
An access to ``STATUS`` in the first      Completes with ``apb_pslverr`` high while
cycle after a core reset ends             the APB domain sees the core down, and
                                          normally after (section 5.3).
An access to ``STATUS`` in the first      Completes normally, and reads or clears the
``apb_pclk`` cycle after an APB reset     flag as the core domain holds it.
========================================  ==============================================


8 Checks
========

The patch is checked against the frozen block's own testbench, which is
locked and does not know the flag. The sign-off command ran the design,
bench and mutant checks on the patched copy of commit ``255ee4e``, with a
configuration that differs from the block's own only in its design
description and in listing the new hold bit among the qualified crossings.
The following table gives the results.

=====================  ===================================================
Check                  Result
=====================  ===================================================
Design description     14 of 14 items passed
Testbench              12 of 12 runs passed, with the figures of the frozen
                       design (``desc_to_ready_cycles`` 7,
                       ``cmpl_to_disp_cycles`` 8, 2.411 cycles per
                       descriptor)
Mutants, all modules   29 of 30 caught
Mutants, control       20 of 20 caught
=====================  ===================================================

No locked check rejected the definition. The survivor is the frozen design's
own, an inverted clock on the spot-register gate of an address bank, which
is proved to change nothing at the bank's ports. None of the 50 mutants fell
in the changed logic.

The testbench reads bit 2 of ``STATUS`` only in its read of the reset
values, and masks it in every other read. A copy of the patch whose flag is
never set passed all 12 runs as well. The figures above therefore show that
the patch leaves the frozen behaviour intact, and say nothing about the flag
itself, which needs a testbench written from this document.
