THREADS = $(shell nproc)
