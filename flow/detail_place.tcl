# supplies of the buffers and ties that placement added
global_connect
