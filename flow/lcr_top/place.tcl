# Top placement additions

# Join the scan flops and port buffers to the supply
# They were made after the grid's global connection.
global_connect
