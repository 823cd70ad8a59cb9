Run bench-2: the standard table image from the mended grammar
==============================================================

Four kinds of valid HTTP/1.1 messages were rejected or misframed by the standard table image, and
the cause sat in the grammar that the reference model compiles, not in the RTL. The op
TRANSFER_CHUNKED was reached only for the single coding ``chunked``, so ``gzip, chunked`` with
Content-Length 3 took the Content-Length framing in both revisions, and the ECO revision passed the
very pattern that its rule is there to flag. The reason state had no obs-text, the chunk size had no
edge for the white space that may stand before ``;``, and every byte of a method outside the nine
listed ones went to ERROR.

The grammar now reads a Transfer-Encoding field as a list and keeps the op in the states after the
word chunked, so the CR sets ``chunked`` only when no other coding follows. The reason phrase is a
plain field value, ``chunk space`` takes white space before ``;``, and START and the method trie
fall back to ``method other`` (METHOD with ID 0). The new rows need 1,779 of the 2,048 transition
entries, against 1,617 before, and plain first fit stopped after placing 1,635 of them, because the
small trie rows no longer found room between the dense rows::

   ValueError: state 26 does not fit in the transition table

The compiler now lets a row that fits nowhere displace the rows in its way, which are placed again.
On the old grammar it gives the old images bit for bit, and on the new one it places the standard
image in 431 placements and the second image in 348, about 2 s each. Even so, a strict START and
method trie (1,875 entries) did not fit, so START rejects only white space and line ends, the trie
states only line ends, and the state that skips a coding other than chunked rejects only CR and LF.

Each new vector was sent alone, with only its own flow's beats and tokens and the other sets of its
run as the old image made them, once on the old tables and once on the new ones. The base bench
runs ``framing`` and ``valid_forms``, and the ECO bench ``eco_framing``, ``eco_triggers`` and
``valid_forms``. All 17 vectors of the base bench and all 18 of the ECO bench failed on the old
image and passed on the new one. The first mismatch of a few of them::

   flow 496 token 5: expected f830104e (flow 496 kind 6 arg 2 offset 78), got f830084e (... kind 6 arg 1 offset 78)
   flow 252 token 5: expected 7e500848 (flow 252 kind 10 arg 1 offset 72), got 7e300848 (... kind 6 arg 1 offset 72)
   flow 467 token 0: expected e9880008 (flow 467 kind 1 arg 0 offset 8), got e9c85801 (... kind 9 arg 11 offset 1)
   flow 440 token 1: expected dc281026 (flow 440 kind 5 arg 2 offset 38), got dc4a900f (... kind 9 arg 82 offset 15)
   flow 110 token 5: expected 37380038 (flow 110 kind 7 arg 0 offset 56), got 374d8830 (... kind 9 arg 177 offset 48)

=====================================  ==========================  ==========================
figure                                 before                      after (this run)
=====================================  ==========================  ==========================
transition entries, standard image     1,617 of 2,048 (79.0%)      1,779 of 2,048 (86.9%)
states, standard image                 186                         189
base bench, lock to mutants            bench-1: all pass           all pass
base coverage, lines and branches      98.1% and 97.7% (bench-1)   98.10% and 97.69%
base mutants, all and control          26 of 30, 20 of 20          26 of 30, 20 of 20
base RTL simulation, 12 runs           not recorded                19.2 s
ECO bench, lock to mutants             ECO notes: all pass         all pass
ECO coverage, lines and branches       98.1% and 97.7%             98.10% and 97.69%
ECO mutants, all and control           26 of 30, 20 of 20          26 of 30, 20 of 20
ECO RTL simulation, 12 runs            13.2 s                      14.4 s
=====================================  ==========================  ==========================

The sign-off runs were ``signoff run signoff/handloom.toml --only lock,design,bench,coverage,mutants``
and the same for ``signoff/handloom_eco.toml``, both ``SIGNOFF PARTIAL`` with the five checks passed
and the same four survivors as before (0, 14, 19 and 28). The base figure of 19.2 s was taken while
another bench ran beside it. ``make bench`` and ``make eco-bench`` alone summed 9.9 s and 13.6 s,
and the model self-test passed.

Not run: gate-level simulation with the new vectors and a whole ``make signoff``. The RTL did not
change and the tables are loaded over the ring, so no netlist or layout changes with the image. The
grammar still reads each Transfer-Encoding field on its own, so chunked at the end of one field is
not undone by a later field with another coding, since no op clears ``chunked``. A comma inside a
quoted transfer parameter ends the coding, as every other comma does.
