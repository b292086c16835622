# test-mode constraints
