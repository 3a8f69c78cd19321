BIST schedule
~~~~~~~~~~~~~

The sequencer broadcasts one access a cycle to every collar.

============== ===== ==========================================================
Signal         Width Meaning
============== ===== ==========================================================
bist_clear     1     One cycle at the start of a run, clears every fail flag
bist_hold      1     Blocks functional macro accesses, from one cycle before
                     ``bist_enable`` rises to two cycles after it falls
bist_enable    1     Drives the macros' BIST enables
bist_read      1     Read ``bist_address`` (port A on a two-port macro) and
                     expect ``bist_data`` in every bit
bist_write     1     Write ``bist_data`` to every bit of ``bist_address``
                     (port B on a two-port macro)
bist_address   9     Word address. Collars of 256-word macros ignore 256 to 511.
bist_data      1     Write value, or expected value of a read
============== ===== ==========================================================

With ``mbist_en`` high from cycle *s*, the sequencer clears the collars in
*s + 1* and raises ``bist_enable`` in *s + 2*. It sends the March C- elements
(up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) in cycles *s + 3*
to *s + 5122*, one access a cycle. Each collar registers the bus beside its
macro, so the macros see every access, and ``bist_enable``, one cycle later
than the sequencer sends it: BIST ports from *s + 3*, accesses in *s + 4* to
*s + 5123*. The sequencer leaves BIST mode in *s + 5123* to *s + 5126*
(``bist_hold`` falls one cycle after the macros' BIST enables) and raises
``done`` in *s + 5127*, together with ``fail`` and the failure vector. Each
memory registers ``bist_hold`` beside its macro, so functional accesses are
blocked there from *s + 2* to *s + 5126*.
``done`` stays high until ``mbist_en`` falls. A collar compares the read
register beside its macro two cycles after the macro's read, and its fail
flag stays set until the next clear.
