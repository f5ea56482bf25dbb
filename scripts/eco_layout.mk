# The metal-only change of the top, on release 1.1's final database
