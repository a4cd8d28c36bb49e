# Buffers from placement repair join no supply until global_connect runs again.
global_connect
