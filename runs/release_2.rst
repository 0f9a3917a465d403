==================================================
Release 2: the release bars on the 52% floorplan
==================================================

The build of run make-signoff-1, a fresh clone of commit ``ba1ea27`` with an
empty build folder, was judged again with ``signoff run --release`` at both
levels, the lane first (runs lane-release-2 and top-release-2). The release
bars leave nothing open, and ``signoff/pending`` is empty.

The verdicts are listed below.

===========  ===================================  ==========================
Level        Verdict                              DRC windows
===========  ===================================  ==========================
lane         SIGNOFF PASS, 28 passed              36 of 77
top          SIGNOFF PASS, 30 passed              157 of 783
===========  ===================================  ==========================

The layouts are those of ``runs/make_signoff_1.rst``, byte for byte as top
sign-off 6 judged them. The DRC deck ran on the windows that each run drew,
not on the whole die.
