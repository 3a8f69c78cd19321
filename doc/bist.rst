Memory BIST procedure
=====================

Whitstable-OAM tests its eleven SRAM macros with one March C- sequencer. It
broadcasts one access a cycle to a collar at every macro, so the four
transmit banks, the four receive banks and the context stores of the three
lanes are tested in parallel on ``core_clk``. Each collar compares what its
macro returns with the expected pattern and keeps a sticky failure flag. This
guide gives the steps to run the test and read its result. The signals and
registers are those of the interface document (Whitstable-OAM interface).

Starting the test
-----------------

Before you start, hold ``scan_mode`` low, release ``core_rst_n`` and wait
until the initialisation after reset has finished (``cfg_in_ready`` high).
Stop offering frames on the lane inputs. The lanes refuse beats from the
second cycle after ``mbist_en`` rises, so a frame still being sent then is
cut.

Then raise ``mbist_en`` and keep it high until you have read the result. In
the cycle table below, cycle *s* is the cycle in which ``mbist_en`` is first
high, so the sequencer takes it on the rising edge that ends cycle *s*.

Sequence
--------

=================== ==========================================================
Cycle               Action
=================== ==========================================================
*s* + 1             Every collar's failure flag is cleared
*s* + 3             The macros switch to their BIST ports
*s* + 4 to *s* +    March C- at one access a cycle over addresses 0 to 511:
5123                up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
*s* + 5124 to       The macros return to their functional ports
*s* + 5126
*s* + 5127          ``mbist_done`` rises, with ``mbist_fail`` and the failure
                    vector valid
=================== ==========================================================

The context stores have 256 words and stay idle while the sequencer visits
addresses 256 to 511. Each collar compares the read data two cycles after
the read, so the last read is judged before ``mbist_done`` rises.

The test takes 5,127 cycles, 44.6 us at 115 MHz. Sampled on rising edges of
``core_clk``, ``mbist_done`` is seen high 5,127 edges after the edge at which
``mbist_en`` was first seen high. The mbist run measures this figure on both
of its passes, and the fault check below measures the same figure with one
macro failing.

Reading the result
------------------

Once ``mbist_done`` is high you can read the result on the pins or over the
configuration port. The configuration port keeps serving requests while the
test runs, so you can also poll register 5.0 instead of ``mbist_done``. Use
only the identity, status and BIST registers while ``mbist_en`` is high,
since the counters and contexts are the memories under test.

============== ==== =========================================================
Register       Bits Contents
============== ==== =========================================================
5.0            0    Done, as ``mbist_done``
5.0            1    Fail, as ``mbist_fail``: some macro miscompared
5.1            3:0  Transmit banks 0 to 3 failed
5.1            7:4  Receive banks 0 to 3 failed
5.1            10:8 Context stores of lanes 0 to 2 failed
============== ==== =========================================================

A passing test reads 0x1 from register 5.0 and 0x0 from register 5.1. A
failing macro sets its own bit in register 5.1 and bit 1 of register 5.0,
and ``mbist_fail`` is high.

Ending the test
---------------

Drop ``mbist_en`` after the read. ``mbist_done`` falls on the first rising
edge of ``core_clk`` that takes ``mbist_en`` low. The failure flags,
``mbist_fail`` and register 5.1 keep their values until the next test clears
them in its cycle *s* + 1, or until a core reset, so register 5.0 then reads
0x2 after a failing test.

The test overwrites every word, so assert ``core_rst_n`` for at least four
cycles of ``core_clk`` before functional use, and wait for ``cfg_in_ready``
again. The sweep after the reset rewrites every counter and context. A core
reset stops a test. If ``mbist_en`` is still high when the units leave reset,
a new test starts then.

To repeat the test without a reset, drop ``mbist_en``, wait until
``mbist_done`` has fallen and raise ``mbist_en`` again. The second run has
the same sequence and length.

Verification
------------

The testbench's mbist run follows this procedure twice without a reset in
between and once more reads the status after the reset. It checks the
length of every run, that the lanes refuse beats from the second cycle, the
status while the test runs, the result on the pins and in both registers,
and that ``mbist_done`` falls and the result stays readable after
``mbist_en`` falls.

The sign-off testbench sees only the ports, so it cannot plant a fault. The
fault check (``bash tests/internal/run.sh``, with a netlist as its argument
to check a netlist) forces the read data of one macro to 0x00000001 from the
start of the test to its end, for each of the eleven macros in turn. Every
run must report the full length, ``mbist_fail`` high, register 5.0 at 0x3 and
exactly that macro's bit in register 5.1. The result must still read the
same after ``mbist_en`` falls, and a second test without the fault must
pass.
