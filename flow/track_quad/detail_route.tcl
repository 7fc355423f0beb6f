# Detailed routing is pinned to six threads, whatever NUM_CORES the make was given, so that a rebuild routes
# the way the recorded runs did while the top routes beside it.
set_thread_count 6
