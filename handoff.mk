# hand-off views read back
