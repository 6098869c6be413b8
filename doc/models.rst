Saker-WCB protocol models
=========================

Two Murphi models check the protocol of the specification at the smallest size
at which requests collide. You run them with ``make model``, which calls
``formal/Makefile``. It needs the Debian package rumur, compiles each verifier
with ``-O2 -mcx16`` and stops a model after five minutes. CI does not run them.

Message model
-------------

``formal/wcb_messages.m`` holds two cores, two lines held by two banks that
share one tag, two entries, four epoch numbers counted from the drain epoch,
one log entry a half and counts up to 2. Cores send stores, barriers,
store-releases and acquires. Stores take their epoch as they leave the port
queue. The sequencer reads bank reports that arrive late and carry the drain
epoch they were computed against. The L2 completes writes in any order.
Snoops answer pending as the interface document defines it, including a
drained entry that waits for its completion. The log walk sends exactly one
``done`` for each accepted acquire, and a core's second acquire waits for the
first's ``done``. The ``clk_core`` reset sends ``all`` and then ``done`` on
every channel and holds the core's stores until that ``done`` is accepted.
Idle fields are cleared, so that equal states meet.

Its invariants are one open entry per line and epoch, at most three epochs
live at this size, and the L2 holding the last store of every byte when the
open epoch is at rest. Deadlock is checked by rumur's stuttering check. A
message that a state does not expect is an error.

The last run (``make -C formal messages``) found no error in 10,707,722
states and 83,093,080 rules fired, in 107 s on 4 threads.

Pipeline model
--------------

``formal/wcb_pipeline.m`` holds one bank cycle by cycle with two entries, two
rows of two bytes, two drain credits, the B0, B1 and B2 store stages with the
B1 and B2 allocation bypass and the first-write rule, the B1 stall with no
free entry, the D0 pick and close, the D1 read with its repeat, the D2 drain
register, completions, the S1 and S2 snoop path and the report word with its
delay to the sequencer. Its invariants are that an entry is never free while
it holds store data, that masks and data match the stores written, one open
entry per line and epoch, and that snoop pending matches the data held.

The model starts in one of two focuses, so that it ends within the limit.
The data focus sends every store to one line and one epoch, with tracked
bytes, and reaches the second entry when the line opens again after a close.
The epochs focus uses two lines, stores that enable one byte and untracked
data, and closes epochs with barriers, so that the report word and the drain
order are checked across lines. The drained mask and data are taken at the
D1 read and compared with the bytes stored.

The last run (``make -C formal pipeline``) found no error in 772,304 states
and 4,253,839 rules fired, in 35 s on 4 threads. ``make -C formal mutant``
takes the forwarding of the written bit from B2 out of a copy of the model
(finding R11), and that copy fails the masks-and-data invariant within 30 s.

What the models leave out
-------------------------

Neither model holds more than two entries, lines or cores, the 256-entry log
halves (one entry stands for a half, so overflow is reached at two inserts),
the register port, the age and idle counters (a pick of the open epoch is a
free choice), the order in which D0 chooses among eligible entries (any
entry with the credits for its dirty rows may be picked), or any timing
beyond the order of events. The pipeline model
checks bytes on one line only, so two lines' data meeting in the merge stages
is covered by the testbench alone.
