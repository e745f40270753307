release,commit,clean run,verdict,note
1.0,fe970c3,048 (on 380e9ea),SIGNOFF PASS at both levels; every own check passed,later commits up to fe970c3 change documents and one flow procedure; both levels rebuilt after it gave final DEFs identical to run 048's
1.1,3e6fcd3,056 (on 3e6fcd3),bank SIGNOFF PASS; top SIGNOFF OPEN with the release 1.1 goal on cells as placed open; targets check and feed-point check failed; not signed off,later commits change documents and run records and write the drop feed points again; release 1.0 stays the signed-off state
