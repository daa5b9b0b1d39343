# The port buffers that global placement adds join the supply nets here, so that the placed database has no floating supply pin.
global_connect
