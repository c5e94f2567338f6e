# Routed delay of every driver-to-sink arc, run inside nextpnr-ecp5 on a routed design
import os

path = os.environ.get("ROUTE_DELAYS_OUT", "arcs.tsv")
arcs = 0
with open(path, "w") as out:
    out.write("net\tdriver\tdriver_port\tsink\tsink_port\tdelay_ns\n")
    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        for user in net.users:
            if user.cell is None:
                continue
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            out.write(f"{name}\t{driver.cell.name}\t{driver.port}\t{user.cell.name}\t{user.port}\t{delay:.3f}\n")
            arcs += 1
print(f"route_delays: {arcs} arcs written to {path}")
