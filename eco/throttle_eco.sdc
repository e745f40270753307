# No clock, so synthesis builds the change for area. Its paths are timed and repaired in the routed
# top, where the merge before each changed flop is placed beside that flop.
