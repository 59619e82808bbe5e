=====================================================================
Repeat-1: legalization at checkout paths of other lengths
=====================================================================

1 Probe
=======

Release 1.0's first attempt mirrored 20,109 instances in legalization where route-5's build and the release
build mirrored 20,110 from the same global placement (runs/release_1.rst, section 2). That run record took the
checkout's path to be the cause. Repeat-1 looked for the string that would carry the path into the legalizer.

Every probe started from the release build's global placement database (4_1_global.odb, MD5
2c996f81afbb2dcb81b1b4bfbec0adc0), copied into a scratch folder, and ran the legalization stage with eight
threads, one run at a time. The stage's command is the one of mk/flow.mk::

    FLOW_DIR=<folder> FLOW_SCRIPTS=flow FLOW_THREADS=8 FLOW_SDC=constraints/func.sdc \
      MACRO_LEFS="..." MACRO_LIBS="..." openroad -no_init -no_splash -exit flow/legalize.tcl

The checksum is the MD5 of a sorted list of every instance's name, master, location and orientation in the
written database (55,702 instances). Only two values were ever seen, and they differ in one line::

    20,110 mirrored   ABA1B08B...   wire10414 BUFx4f_ASAP7_75t_L 234252 76410 R180
    20,109 mirrored   02F93BA7...   wire10414 BUFx4f_ASAP7_75t_L 234252 76410 MX

2 Cause
=======

The result does not follow the path. It changes from run to run with nothing changed, because
optimize_mirroring visits its candidates in an order that follows the addresses of the nets in memory.

Eight runs in one checkout (/work/main), with the environment fixed by ``env -i`` and the same command line,
mirrored 20,110 instances five times and 20,109 three times. Turning off address randomization
(``setarch -R``) left the same split. A copy of the stage script that wrote out the design just before
optimize_mirroring (every net with its pins and box, and every instance with its place and orientation, in the
block's order) gave the same file in eight runs that ended in both figures::

    q01 run 1   before mirroring 7206269159e0d7519b9ac0a8fe895dd1   Mirrored 20109 instances
    q01 run 2   before mirroring 7206269159e0d7519b9ac0a8fe895dd1   Mirrored 20110 instances

Repair, sizing and detailed placement therefore repeat, and the difference arises inside optimize_mirroring.
In OpenROAD's source of the command (OptMirror.cpp in the dpl module), it keeps its net boxes in a hash
map keyed by the net's address, copies them out in the map's order, sorts them by HPWL with a sort that is
not stable, and then mirrors the candidates greedily in that order. Nets of equal HPWL thus come in an order
set by their addresses. The installed binary was not traced at source level, so this reading is an
inference.

The same probe printed each net's address. With randomization off, the 49,694 nets read from the database and
the first 97 nets made by repair had the same addresses in four runs. From the 98th new net on, between 1,178
and 1,306 of the remaining 1,306 nets had other addresses in each run. The addresses of the nets that repair
makes depend on the run, most likely on the timing of the eight threads, which is inferred and not shown.

The strings that carry the path do reach the tool. The process calls getcwd and normalizes the names of the
sourced scripts through realpath, for example::

    getcwd("/var/cache/flounder_pathprobe/m1", 4097) = 33
    readlink("/var/cache/flounder_pathprobe/m1/flow", 0x7ffdd2d4ba80, 1023) = -1 EINVAL

In the mirroring session of section 4, the build folder, given as build/flow through a link, was opened by
its relative name and never resolved. None of these strings moved the result outside the spread that a
single path shows (section 3). The agreement of path and figure in runs/release_1.rst, section 2 (20,110
twice at one path, 20,109 at another and 20,110 at a third) comes about by chance in roughly one case in ten
when 41 runs in 64 give 20,110, so the README's statement that a rebuild repeats only at a path of
/work/main's length is not supported.

3 Probes
========

The probes of the stage as committed are listed below, one change at a time. A shell environment carries PWD
and OLDPWD. A fixed environment is ``env -i`` with PATH, FLOW_HOME and the stage's variables only, with
openroad.bin called directly so that its wrapper does not add PWD. Path lengths are in characters. Where a
row ended in both figures, the Mirrored column gives the runs at 20,110 and at 20,109.

==========================  ============================  ====  ========  ===========
Working directory (length)  What changed                  Runs  Mirrored  Checksum
==========================  ============================  ====  ========  ===========
/work/main (10)             shell environment             1     20,110    ABA1B08B...
Clones at 31, 32, 65        working directory, PWD        3     20,110    ABA1B08B...
/work/main (10)             FLOW_DIR 1 longer             1     20,109    02F93BA7...
/work/main (10)             FLOW_DIR 7 longer             1     20,110    ABA1B08B...
/work/main (10)             one more variable (PAD=x)     1     20,109    02F93BA7...
/work/main (10)             fixed environment             1     20,110    ABA1B08B...
Clones at 32, 33, 39, 65    working directory             4     20,110    ABA1B08B...
Clones at 31, 62            working directory             2     20,109    02F93BA7...
Clones at 31, 32, 62        absolute script names         3     20,110    ABA1B08B...
/work/main (10)             PAD of 1 and 30 characters    2     20,110    ABA1B08B...
/work/main (10)             PAD of 2 and 7 characters     2     20,109    02F93BA7...
/work/main (10)             PAD=xx again, PAD=yy twice    3     2 and 1   both
/work/main (10)             script as ./ and ././././     2     20,110    ABA1B08B...
/work/main (10)             nothing                       8     5 and 3   both
/work/main (10)             nothing, setarch -R           8     5 and 3   both
/work/main (10)             setarch -R, one malloc arena  8     4 and 4   both
/work/main (10)             dump before mirroring         4     2 and 2   both
/work/main (10)             same, setarch -R              4     2 and 2   both
/work/main (10)             same, setarch -R, no tcache   6     4 and 2   both
==========================  ============================  ====  ========  ===========

In all, 64 runs of the committed stage mirrored 20,110 instances 41 times and 20,109 instances 23 times.
Every run, with either figure, reported the same area and timing after legalization::

    Design area 25265 um^2 60% utilization.
    wns max 0.00
    tns max 0.00

4 Fix
=====

Mirroring moves to a session of its own. flow/legalize.tcl ends after detailed_placement and writes
4_2_detail.odb, and the new flow/mirror.tcl reads that database, runs optimize_mirroring, check_placement,
global_connect and the reports, and writes 4_place.odb. mk/flow.mk gets a rule for each, with its own stamp.
In the new session every net is read from the database before the command runs. That this gives the nets
one layout and one order is inferred, and the runs below show the result. No wrapper of the working
directory or environment is needed, because neither moved the result of the new session.

The mirroring session was run on its own on one 4_2_detail.odb, and ``make place`` was run with the change
in fresh clones, each with its build folder linked to another empty folder:

================================  =============================  ====  ========  ===========
Checkout (length), build folder   What changed                   Runs  Mirrored  Checksum
================================  =============================  ====  ========  ===========
/work/main (10)                   mirror session, repeated       4     20,109    02F93BA7...
Clones at 32, 33, 39, 62, 65, 31  working directory              6     20,109    02F93BA7...
/work/main (10)                   PAD of 1, 2, 7, 30 characters  4     20,109    02F93BA7...
Clones at 32, 65                  shell environment              2     20,109    02F93BA7...
Checkout 32, build 38             make place                     1     20,109    02F93BA7...
Checkout 33, build 39             make place                     1     20,109    02F93BA7...
Checkout 39, build 45             make place                     2     20,109    02F93BA7...
Checkout 62, build 68             make place                     1     20,109    02F93BA7...
Checkout 32, build 38             make place, again              2     20,109    02F93BA7...
Checkout 53, build 32             make place, diff as given      1     20,109    02F93BA7...
================================  =============================  ====  ========  ===========

The checkouts of 33, 39 and 62 characters differ from the one of 32 by 1, 7 and 30 characters. All 24 runs
gave the same checksum, and their logs the same lines::

    [INFO DPL-0020] Mirrored 20109 instances
    [INFO DPL-0021] HPWL before          803557.8 u
    [INFO DPL-0022] HPWL after           797203.7 u

Note that the repeatable figure is 20,109, not route-5's 20,110. The placement is one of the two that the
committed stage gives at any path, and its area and timing at this stage are the same. A build with the
change will not start from route-5's 4_place.odb, so its later stages must be judged on their own figures.

The databases are not the same byte for byte. Three of ten 4_2_detail.odb files differ from the other seven
in 10 bytes (MD5 9d7f85ed... against bb76e025...), in three places, two of them next to the names of the
repair buffers wire10095 and load_slew10097 and one near the block's name. The 4_place.odb written from them
differs in the same 10 bytes. The ordered list of nets with their pins and of instances with their places is
the same for both, and both mirrored alike. That the bytes are the order of two entries in a name table is
inferred, not shown.

5 Not checked
=============

No later stage was run on the new 4_place.odb, so the clock tree, global route and timing of a build with the
change are not known. Whether the clock tree, routing or ECO commands also order their work by address was
not examined. Release 1's first attempt, which mirrored 20,109 instances, parted from route-5's build from
the clock tree on, and whether that came from the one instance alone or also from a spread of the later
stages was not measured.

Only eight threads were used. A session at another thread count, on another machine or with another build of
OpenROAD was not run, and the new session's single figure rests on the layout of a database read in one
thread, which another allocator or kernel could change.

Synthesis through the flow and the GDS written by KLayout were not probed at other paths, and no fixed folder
or fixed environment was built for them, since no run showed a result that follows the path. Release 1's
first attempt wrote the same netlist as route-5's build at another path (runs/release_1.rst, section 2).
