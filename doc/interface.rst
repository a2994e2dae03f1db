Track follower interface
========================

The block has three input streams and one output stream, each a 32-bit
valid/ready stream. A word moves at a rising edge of its clock at which both
``valid`` and ``ready`` are high. A source must hold a word and its ``valid``
until it moves. The block's own ``ready`` outputs come from registers and
leave room for the word that is already on its way, so ``ready`` can fall in
the same cycle in which a word is taken.

Top-level ports
---------------

================  ====  =====  ============  ========  =========================================
Port              Dir   Width  Clock         Edge      Budget in ``func``
================  ====  =====  ============  ========  =========================================
``clk_core``      in    1                    west      7.27 ns period
``clk_link``      in    1                    west      16.0 ns period
``rst_core_n``    in    1      asynchronous  west      active low, at least 64 ns
``rst_link_n``    in    1      asynchronous  west      active low, at least 64 ns
``link0_data``    in    32     ``clk_link``  west      input delay 7.2 ns
``link0_valid``   in    1      ``clk_link``  west      input delay 7.2 ns
``link0_ready``   out   1      ``clk_link``  west      output delay 7.2 ns
``link1_data``    in    32     ``clk_link``  west      input delay 7.2 ns
``link1_valid``   in    1      ``clk_link``  west      input delay 7.2 ns
``link1_ready``   out   1      ``clk_link``  west      output delay 7.2 ns
``seed_data``     in    32     ``clk_core``  west      input delay 3.6 ns
``seed_valid``    in    1      ``clk_core``  west      input delay 3.6 ns
``seed_ready``    out   1      ``clk_core``  west      output delay 3.6 ns
``track_data``    out   32     ``clk_core``  east      output delay 2.9 ns
``track_valid``   out   1      ``clk_core``  east      output delay 2.9 ns
``track_ready``   in    1      ``clk_core``  east      input delay 2.9 ns
``scan_en``       in    1      ``clk_core``  south     16 ns in ``shift``
``test_mode``     in    1      static        south     16 ns in ``shift``
``scan_in``       in    20     ``clk_core``  south     16 ns in ``shift``
``scan_out``      out   20     ``clk_core``  south     16 ns in ``shift``
================  ====  =====  ============  ========  =========================================

In ``shift`` and ``capture`` the tester drives and samples every port
against ``clk_core`` at 40 ns, with 16 ns budgets.

Every data and valid input goes straight into a register at the pin.
``track_ready`` is the exception: it drives the hold enable of the output
register through a gate, because a registered ready would lose or repeat a
word. Hold ``scan_en`` and ``test_mode`` low in normal operation.

Link words
----------

Bits 31 and 30 give the kind of a link word.

========  ============================  ============================================
Kind      Bits                          Fields
========  ============================  ============================================
hit       ``00``                        29:27 layer, 26:16 zero, 15:0 position
config    ``01``                        29:22 zero, 21:19 layer, 18:16 constant,
                                        15:0 value
commit    ``10``                        29:0 zero
end       ``11``                        29:16 zero, 15:0 event number
========  ============================  ============================================

Bits shown as zero are reserved: send zero, and the block ignores them. A
hit with position bit 15 set is dropped. A configuration word with a
constant index of 5 to 7 is ignored. The constants are listed in the
specification, in the section on layer constants.

Seed words
----------

==========  ========  ==================================================
Kind        Bit 31    Fields
==========  ========  ==================================================
seed        ``0``     30:16 position (15 bits), 15:0 slope (signed)
end         ``1``     bit 30 set, 29:16 zero, 15:0 event number
==========  ========  ==================================================

A word with bit 31 set and bit 30 clear is dropped.

Track words
-----------

A track record is three words, always in this order. No other word comes
between them, though ``track_valid`` can be low between them. After the last
record of an event comes the event's end word.

========  ========  =========================================================
Word      Bits      Fields
========  ========  =========================================================
record 0  ``01``    29:24 zero, 23:16 seed index, 15:0 chi-square (1/256)
record 1  ``10``    29:22 layer mask, 21:16 zero, 15:0 position ``x``
record 2  ``11``    29:21 zero, 20:16 longest step interval (cycles,
                    saturating at 31), 15:0 slope ``t``
end       ``00``    29:24 zero, 23:16 record count, 15:0 event number
========  ========  =========================================================

The record count of an end word is the number of track records sent on the
port since the previous end word, modulo 256 like the seed index. A record counts once, when its word 0 is sent. Because an
event's records all lie between the previous end word and its own, the count
is the number of records of that event, and you can check that every one
of them arrived. An event with no records carries a count of 0, as does
every event while the configuration table is incomplete. The first end word
after a core reset counts the records sent since that reset. A count of 256
reads 0 and one of 257 reads 1, so compare counts modulo 256. A link reset
leaves the count as it is.

Up to release 2.0.1 these bits are zero. Release 2.1 added the count in
metal only, and from release 3.0 it is built from the RTL, with the same
field and cases. No other word, port or cycle count changed with it.

An event whose hit map was dropped (section Where requests meet) sends
neither records nor an end word, so it changes no count. The block drops a
map only while the seeds that it holds belong to a newer event, and a map
that has been paired with its seeds always ends with an end word. A dropped
map therefore never had a seed, and its event has no records to count.

Configuration table
-------------------

The block has no register interface. Its only programmable state is the
table of layer constants, 8 layers of 5 constants, loaded by configuration
words on either link.

======  ========  =======  ==========================  =================================================
Index   Constant  Width    Reset value                 Meaning
======  ========  =======  ==========================  =================================================
0       ``d``     16       not valid until committed   plane spacing from the previous plane
1       ``q``     16       not valid until committed   scattering noise
2       ``r``     16       not valid until committed   hit resolution
3       ``w``     16       not valid until committed   window; 0 marks the layer dead (release 1.2 on)
4       ``cut``   16       not valid until committed   chi-square cut, in 1/256
======  ========  =======  ==========================  =================================================

The table is not readable. Until each of the 40 constants has been committed
after a core reset, every event is emitted as its end word alone.

Dead layers
-----------

From release 1.2 (ECO 1) a layer whose window ``w`` is 0 is dead. A candidate
crossing a dead layer is predicted as usual, takes no hit there, not even one
at a residual of 0, and keeps its chi-square. The layer counts no miss and
its mask bit stays clear, and the layer's cut still applies. Up to release
1.1 a window of 0 accepted only a hit at a residual of exactly 0 and counted
a miss otherwise. That meaning ends with release 1.2, so a configuration
that used ``w`` = 0 for a live layer must now give it a window of 1 or more.

To mark a plane as failed, send a configuration run that writes 0 to its
``w`` and a commit word. To bring it back, write its window again. Both
follow the commit rules above: the change applies to the events after the
last end word before it on its link. A track record can therefore carry a
mask with fewer set bits than live layers crossed, and with every layer dead
its mask and chi-square are 0. Cycle counts do not change.

Where requests meet
-------------------

==================================================  ========================================================
Case                                                Outcome
==================================================  ========================================================
Two hits of one event in one bin, one link          the later hit is kept
Two hits of one event in one bin, both links        the link 1 hit is kept (the last of them)
Both links present a word in the same cycle         both are taken in time; the order between the links
                                                    is free, and changes a result only for a configuration
                                                    entry that both links stage
A configuration against events in flight            it applies to the events after the last end word before
                                                    it on its link; that link is held until every earlier
                                                    event is released
Configuration entries from both links               each commit applies only the entries that its own link
                                                    staged; an entry staged by both links belongs to the one
                                                    that staged it last, so the order between the links
                                                    decides which commit applies it
Equal distances in the nearest-hit select           the hit in the lower bin is taken
Seeds against free contexts in four engines         the engine with the most free contexts, the lowest index
                                                    on a tie; a seed waits while no engine has a free context
Four engines against the merge                      records move whole; the order of records within an event
                                                    is free; an event's records all precede its end word, and
                                                    that end word precedes every record of a later event
An event's close against the next event's first      the seed can load one cycle before the close reaches
seed in one engine                                  the track builder; the records and end markers keep
                                                    their event order
The track port held low against events behind it    records and end words wait in the engines, the merge
                                                    and the track buffer in that order; once ready is high
                                                    again, every outstanding event ends within the drain
                                                    bound, which allows for events that wait for a buffer
                                                    (*Track follower specification*, section Verification
                                                    figures)
End words whose numbers repeat or go back           an end word taken at the open map closes its link's
                                                    part of the map whatever its number, and the link's
                                                    next event takes that number plus one (*Track
                                                    follower specification*, section Ingest)
Seeds and hit map of different event numbers        the older is dropped; a dropped map gives no output
Window read against the write bus on one address    cannot occur: a buffer is written only after it is
                                                    released; the bank wrapper asserts it
Hit writes against the rotating clear               cannot occur: the top writes no hit for 16 cycles after
                                                    a release
==================================================  ========================================================

Engine ports
------------

The engine is hardened once and placed four times. Every port is a register
at the pin on both sides of the boundary. The top's wires get 4.0 ns of the
period and the engine 3.0 ns. All ports are on the engine's west edge,
between the macro rows.

======================  ====  =====  ========================================================
Port                    Dir   Width  Meaning
======================  ====  =====  ========================================================
``clk_core``            in    1      clock
``rst_core_n``          in    1      core reset after the top's synchronizer; registered at
                                     the pin, passed straight through while ``test_mode`` is 1
``wbus_valid``          in    1      write bus word valid
``wbus_op``             in    2      0 hit write, 1 configuration write
``wbus_bank``           in    2      bank of a hit write
``wbus_addr``           in    8      hit: row ``{buffer, layer, bin[5:2]}``;
                                     configuration: ``{00, layer, constant}``
``wbus_data``           in    32     hit: bin word; configuration: value in 15:0
``evt_close``           in    1      pulse: the seeds of buffer ``evt_buffer`` are complete;
                                     at least one cycle after the buffer's last seed
``evt_release``         in    1      pulse: buffer ``evt_buffer`` is released
``evt_buffer``          in    1      buffer named by ``evt_close`` and ``evt_release``
``evt_track_credit``    in    1      pulse: one word freed in the merge's input buffer
``evt_ready``           out   1      the hit map clear after reset is done
``evt_free``            out   1      pulse: one context freed
``seed_valid``          in    1      seed valid
``seed_data``           in    32     seed word
``seed_index``          in    8      seed index within its event
``seed_buffer``         in    1      the event's hit map buffer
``seed_tag``            in    4      the event's tag
``track_valid``         out   1      track word valid
``track_data``          out   32     track word; for an end marker, bit 0 is the buffer
``track_end``           out   1      the word is the engine's end marker for a buffer
``scan_en``             in    1      scan shift enable
``test_mode``           in    1      test mode
``scan_in``             in    4      scan chain inputs
``scan_out``            out   4      scan chain outputs
======================  ====  =====  ========================================================

A bin word on the write bus is ``{1, tag[3:0], 11 zero bits, position[15:0]}``.
A zero word is an empty bin.

The seed and track streams across the boundary use credits, because a ready
signal would take four register stages to return. The dispatcher sends a seed
to an engine only while it holds one of that engine's ``CONTEXTS`` credits,
and gets one back for each ``evt_free`` pulse. The engine sends a track word
only while it holds one of the 8 credits of its merge input buffer, and gets
one back for each ``evt_track_credit`` pulse. Both credit counts start full
after a core reset.

A seed uses a configuration write only if it reaches the engine's pins 3
cycles or more after that write.
