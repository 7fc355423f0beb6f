# Detailed routing is pinned to eight threads, whatever NUM_CORES the make was given, so that a rebuild routes
# the way the recorded runs did.
set_thread_count 8
