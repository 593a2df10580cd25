"""Hand-built engine inputs."""
import math

RADIUS = (0.40, 0.42, 0.60, 0.62, 0.80, 0.82)


def drift_time(layer, distance):
    """A drift time that the layer's table turns into `distance` u, well away from rounding edges."""
    counts_per_u = (RADIUS[layer] * 2 * math.pi / 65536 * 1000) / 0.005
    return round(distance * counts_per_u)


def engine_writes(*hits):
    """writes[layer] from (layer, hit_id, rho, d) in write order."""
    writes = [[] for _ in range(6)]
    for layer, hit_id, rho, distance in hits:
        writes[layer].append((hit_id, rho, drift_time(layer, distance)))
    return writes
