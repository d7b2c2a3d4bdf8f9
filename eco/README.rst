===============================================
ECO Scripts and Patches of Releases 2.1 to 2.3
===============================================

This folder keeps, as they stood at release 2.3's commit 4e7b7f2, the files
that built releases 2.1 to 2.3 by ECOs on release 2.0's routed database:

- the patches of ECO 1 (``release_2.3/eco/``) and ECO 3
  (``release_2.3/eco/eco3/``) to the RTL, model, bench and vectors;
- the ECO make files (``eco1.mk``, ``eco1_signoff.mk``, ``eco2.mk``,
  ``eco3.mk``, ``eco3_verify.mk``);
- the layout scripts of the ECOs and their pictures (``flow/``);
- the ECOs' own check and support scripts (``scripts/``);
- the sign-off configurations of releases 2.1 to 2.3 with their limits
  (``signoff/cht_eco1.toml`` to ``cht_eco3.toml``).

Main's layout is built from main's own RTL by ``make``, with the commit
handshake mended (run 032), so it needs none of them.

They run only from a checkout of a release commit, at their own paths there:
release 2.1 at d7f54eb, release 2.2 at 7f1a123 and release 2.3 at 4e7b7f2
(tags v2.1 to v2.3; cht Channel Tracker Release History, sections 5.2, 6.2
and 7.6). Here nothing includes or runs them: main's make files, CI and
sign-off configurations do not read this folder, and the paths that the
files name are those of the release commits, not of this folder.
