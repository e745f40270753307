release,commit,clean run,verdict,note
1.0,fe970c3,048 (on 380e9ea),SIGNOFF PASS at both levels; every own check passed,later commits up to fe970c3 change documents and one flow procedure; both levels rebuilt after it gave final DEFs identical to run 048's
1.1,18c0ee5,059 (on 18c0ee5),bank SIGNOFF PASS; top SIGNOFF OPEN with the release 1.1 goal on cells as placed open (32576 against 30000); the targets check missed the same goal and every other own check passed; not signed off,superseded as release 1.1 by a8fc39f and run 062; the first clean run of 1.1 was 056 on 3e6fcd3 (top skew and the feed-point check failed there as well); later commits change documents and run records only; release 1.0 stays the signed-off state
1.1,a8fc39f,062 (on a8fc39f),bank SIGNOFF PASS; top SIGNOFF OPEN with the release 1.1 goal on cells as placed open (30676 against 30000); the targets check missed the same goal and every other own check passed; not signed off,"superseded as release 1.1 by 43438d5 and run 064; it had replaced 18c0ee5 and run 059 (32576 cells at the top); later commits change documents and run records, and one flow script without a change of layout (both levels rebuilt gave final DEFs identical to run 062's); release 1.0 stays the signed-off state"
1.1,43438d5,064 (on 43438d5),SIGNOFF PASS at both levels; every own check passed (targets 22 of 22; 29610 cells as placed at the top),"signed off; replaces a8fc39f and run 062 as release 1.1; later commits change documents and run records, and flow scripts without a change of layout (both levels rebuilt gave final DEFs identical to run 064's)"
1.2,f1b4413,066 (on f1b4413),SIGNOFF PASS for the bank and for the changed top; every own check passed on the changed layout (targets 22 of 22; 29772 cells as placed at the top; 162 cells added by the ECO),"superseded as release 1.2 by 89f9772 and run 068 with the same layout; the thermal throttle made as a functional ECO on release 1.1 (43438d5 and run 064) which still builds unchanged (make signoff-1.1 is its target and was not run again); later commits change documents and run records, and a comment of one flow script (the ECO stage rebuilt after it gave the same final DEF)"
1.2,89f9772,068 (on 89f9772),SIGNOFF PASS for the bank and for the changed top; every own check passed on the changed layout (floorplan 27 with the synchronizer rule; targets 22 of 22),"signed off; replaces f1b4413 and run 066 as release 1.2 with the ECO's scan guard mended and the synchronizer rule added to the floorplan and scan check (run 067); final DEFs identical to run 066's; later commits change documents and run records, share one net trace among the flow's procedures and one pin map within the floorplan check (both levels and the ECO rebuilt after them gave the same final DEFs, and the rule still passes and fails as in run 067)"
