Compression rules of the engine
===============================

Every engine writes the LZ4 block format. The rules below fix the output bit for bit, so the reference model (``model/``) and the RTL give the same bytes for the same block, level, window and margin. They are written in position order. The pipeline produces the same result with no stall inside it, because every decision depends only on the block's bytes and on the beat structure (8 positions a beat), never on when a beat arrives.

Notation
--------

- A block holds ``N`` bytes, 1 to 4096. Byte ``p`` is ``d[p]``. Beat ``k`` holds positions ``8k`` to ``8k+7``, and ``lane(p) = p mod 8``.
- ``w(p)`` is the 32-bit little-endian word ``d[p] | d[p+1]<<8 | d[p+2]<<16 | d[p+3]<<24``.
- The block's level field (``in_level`` on the first word) gives the level (bits 1:0: 0 fast, 1 normal, 2 and 3 deep), the window (bits 3:2: ``W = 1024 * (value + 1)`` bytes) and the lazy margin (bits 5:4, read only by the margin revision, where 0 counts as 1). The base design uses a margin of 1.

Hash and positions
------------------

A position ``p`` is *looked up* only if ``p + 6 <= N``, because its entry and its compare need six bytes. Its hash is

::

    x     = w(p) ^ (w(p) >> 10) ^ (w(p) >> 20) ^ (w(p) >> 30)
    bank  = x[2:0]
    index = x[9:3]

The dictionary has 8 banks of 2 ways of 128 entries. An entry holds the six bytes ``d[p..p+5]`` (bits 47:0, ``d[p]`` in bits 7:0), the position ``p`` (bits 59:48) and a block tag (bits 63:60). For the rules below the dictionary is empty at the start of every block. The tags and the sweep in the RTL exist only to make that true without clearing 2,048 words between blocks.

Lookup rounds
-------------

Each beat's looked-up positions go through one lookup round at the fast and normal levels and two at the deep level.

1. In a round, each bank is *won* by the lowest position among the round's positions that hash to it. Every other position of that bank *loses* the round.
2. A winner reads both ways of its bank at its index, then writes its own entry into way 0 and moves the old way 0 entry into way 1. The old way 1 entry is lost.
3. The reads of a round see all writes of earlier rounds and beats. Within a round no bank is read and written by two positions, so the order inside a round does not matter.
4. At the deep level the second round takes, from each bank, the lowest position that lost the first round. Positions that lose both rounds get no candidates and write nothing.

A position that loses at the fast or normal level, or loses both deep rounds, has no candidates.

Candidates
----------

For a winner ``p`` and each way it read, the candidate is accepted if the entry is from this block, its position ``q`` gives ``offset = p - q`` with ``1 <= offset <= W``, and the first four bytes of the entry equal ``d[p..p+3]``. The candidate's length ``L`` is the number of leading bytes of the six that are equal (4, 5 or 6).

- Fast: only way 0 is used.
- Normal and deep: the longer of the two ways is used. On equal lengths way 0 wins.

The position's candidate length ``C(p)`` is that ``L``, or 0 if it has none.

Match selection
---------------

Selection walks the positions in order with a pointer ``f``, the first position that is not covered by a selected match. It starts at 0. At every position ``p >= f`` with ``C(p) >= 4``:

- Fast: select ``(p, offset, C(p))``.
- Normal and deep (lazy): if ``lane(p) < 7`` and ``C(p+1) >= C(p) + margin``, defer: ``p`` stays a literal and ``p + 1`` is taken next by the same rule. Otherwise select.

After a selection ``f = p + C(p)``. Lane 7 never defers, because the next position's candidate belongs to the next beat. Note that ``C`` saturates at 6, so a margin of 3 or more never defers once ``C(p) >= 4``.

Selection uses only the candidate lengths. A selected match that later proves longer is handled by the extension rule below, which may drop or shorten later selections.

Extension and reconciliation
----------------------------

Extension follows one match at a time, a beat a cycle. Its state is ``ext_end_beat``, the beat in which the last extension ended (``-1`` at the block start), and ``cover``, the first position not covered by an emitted match (0 at the start). The selections are then taken in position order, each as ``(q0, offset, L0)``:

::

    for (q0, offset, L0) in selections:
        if q0 + L0 <= cover:
            continue                                 # covered by an extended match
        end = q0 + L0
        if L0 == 6 and (q0 + 6) // 8 > ext_end_beat:
            e = q0 + 6
            while e < N and d[e] == d[e - offset]:
                e = e + 1
            ext_end_beat = e // 8
            end = e
        q = max(q0, cover)                           # a match that starts inside the last one is shortened
        end = min(end, N - 5)
        if q > N - 12 or end - q < 4:
            continue                                 # its bytes stay literals
        emit (q, offset, end - q)
        cover = end

A six-byte selection is not extended when its first extension byte falls in the beat in which the previous extension ended, because the tracker finds that end in the same cycle.

The last two conditions are the LZ4 end-of-block rules: the last match starts at least 12 bytes before the end, and the last 5 bytes are literals.

Sequences
---------

The emitted matches split the block into sequences. Each sequence has a literal run (possibly empty) and a match, and the last sequence has a literal run alone (possibly empty, for a block whose last match ends at ``N - 5``; it always holds at least 5 literals). A sequence is written as

1. the token: literal count (capped at 15) in bits 7:4, match length minus 4 (capped at 15) in bits 3:0,
2. when the literal count is 15 or more, bytes of 255 followed by one byte below 255 that add up to ``count - 15``,
3. the literals,
4. the offset, low byte first (not in the last sequence),
5. when the match length minus 4 is 15 or more, bytes of 255 followed by one byte below 255 that add up to ``length - 19`` (not in the last sequence).

The compressed size is at most 4,114 bytes for a 4 KB block, so it fits the 13-bit ``done_size``.
