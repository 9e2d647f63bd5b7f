.. ----------------------------------------------------------------------------
.. flush_mix.rst    response FIFO flush against mixed pointer samples
.. ----------------------------------------------------------------------------

================================================================
Run record: flush-mix, response FIFO flush against mixed samples
================================================================

1. Question
===========

A host reset drops the pending responses by moving the response FIFO's
read pointer up to the synchronized write pointer (PVCE specification,
section 6.5). The move can change several bits of the Gray pointer in one
host_clk cycle, so the core side's two-stage synchronizer can take a
bitwise mix of the old and new pointer for one core_clk cycle. Such a mix
can decode to a position ahead of the new pointer, and so read as more free
space than there is. The run record "reset crossings of the host FIFO and
the media link" (section 5) left open whether the core can then push into
the word of a response that is still queued.

2. Reasoning
============

The read pointer only moves forward, by pops and flushes, and the core
pushes at most one response in a core_clk cycle, when its synchronized view
of the read pointer does not read as full. Every view taken before a move
is a position at or behind the old pointer, so the write pointer is at most
eight (the depth) ahead of the old pointer. A mixed view lasts one cycle
and allows at most one push. The new pointer is at least one ahead of the
old one, so after that push the write pointer is still at most eight ahead
of the new pointer, and the push lands on a free word. The decoded value of
the mix does not enter the argument.

3. Check
========

``scripts/flush_mix.py`` (``make flush-mix``, in CI) searches every state of
an abstract core side of the 8-word FIFO: the write pointer, the read
pointer and the two synchronizer stages. In each core_clk cycle the read
pointer moves forward to any queued position, one more move can fall inside
the sampling window (the first stage then takes any mix of its two ends),
and the core pushes or not while the second stage does not read as full.
It fails on a push onto a queued response.

::

    flush_mix: 5400 states of a 8-word FIFO visited
    flush_mix: 2184 pushes taken on a second stage that reads ahead of the read pointer
    FLUSH MIX PASS: no push lands on a queued response

The second line counts the cases that the question is about. With
``--reset`` a flush may clear the read pointer instead, which the
specification forbids. The search then fails after eight pushes and one
pop, on the push at write pointer 8 with the read pointer cleared to 0::

    FLUSH MIX FAIL: push at write pointer 8 with the read pointer at 0, a queued response, while the second stage reads 1

4. What was not checked
=======================

The model is of the abstract core side, not of the RTL. That it matches
``pvce_async_fifo`` and the response FIFO's instance in ``pvce_host_link``
(one push a cycle, the full test on the second stage, a flush to the
synchronized write pointer with pops held off) rests on reading. The read
side's use of the write pointer, whose Gray code moves one bit a push, was
not searched. The flush still breaks the one-bit rule of section 6.5, which
the specification now states as an exception with this reason.
