release,commit,clean run,verdict,note
1.0,fe970c3,048 (on 380e9ea),SIGNOFF PASS at both levels; every own check passed,later commits up to fe970c3 change documents and one flow procedure; both levels rebuilt after it gave final DEFs identical to run 048's
