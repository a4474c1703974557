"""Reference, workload and cycle models of the slice backprojector."""
