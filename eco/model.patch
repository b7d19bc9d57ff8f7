--- a/model/hub_model.py
+++ b/model/hub_model.py
@@ -604,7 +604,8 @@
         case.host_data(port, 512, spaced=True)
         case.device_data(port, 512)
     case.phase(PH_EXIT_WAIT, 1, 1, 400)
-    case.read(REG_PORT_STATUS, 0x0A << 8, 0x0F << 8)
+    # a port restarts as its link leaves U0, so it reads up again while the link is in U1
+    case.read(REG_PORT_STATUS, 0x0B << 8, 0x0F << 8)
     case.hub.deferred[1] = False
     case.hub.drain(1)
     case.quiet()
@@ -612,11 +613,11 @@
     # U1 with nothing held: no exit request; then one is held and the port is brought back by hand
     case.link(0, 1, auto_exit=0)
     case.phase(PH_EXIT_HOLD, 0, 0, 300)
-    case.read(REG_PORT_STATUS, 0x02, 0x0F)
+    case.read(REG_PORT_STATUS, 0x03, 0x0F)
     case.host_tp(0)
     case.phase(PH_EXIT_WAIT, 0, 1, 400)
     case.phase(PH_EXIT_HOLD, 0, 1, 200)
-    case.read(REG_PORT_STATUS, 0x0A, 0x0F)
+    case.read(REG_PORT_STATUS, 0x0B, 0x0F)
     case.link(0, 0)
     case.quiet()
 
@@ -927,7 +928,8 @@
     case.reset(100_000)
     case.read(REG_ID, ID_VALUE)
     case.read(REG_CTRL, 0xF)
-    case.read(REG_PORT_STATUS, 0)
+    # link training reads U3 until Polling ends, and no port is up yet
+    case.read(REG_PORT_STATUS, 0x66060606)
     case.read(REG_SCRATCH, 0)
     for address in [REG_DROP_COUNT, REG_US_ERROR_COUNT, REG_ERDY_COUNT] + [
             f(port) for port in range(4) for f in (down_packets, up_packets, nrdy_count, error_count)]:
