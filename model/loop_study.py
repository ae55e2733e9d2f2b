import argparse
import cmath

import numpy as np

CLASSES = {
    "1.25G": 1.24416,
    "10G": 10.0,
    "ODU4": 104.794,
}
CELL_BYTES = 128


def bytes_per_round(gbps):
    return gbps * 1e9 / 8 * 256 / 622.08e6


def step(state, kp, ki, delta, lead, lag):
    """One update of the loop, times in rounds.

    z is the true byte line less the NCO line at the word's pivot round, j
    the true rate less the integrator and nu the true rate less the word.
    The update sees the line of the record `lag` updates older than the last
    one, extrapolated over the lead from its pivot to the target time.
    """
    zs, nus, j = state
    err = zs[lag] + nus[lag] * (lead + (1 + lag) * delta)
    j = j - ki * err
    nu = j - kp * err
    z = zs[0] + nus[0] * delta
    return [z] + zs[:-1], [nu] + nus[:-1], j, err


def matrix(kp, ki, delta, lead, lag):
    size = 2 * (lag + 1) + 1
    columns = []
    for i in range(size):
        vector = np.zeros(size)
        vector[i] = 1.0
        state = (list(vector[:lag + 1]), list(vector[lag + 1:2 * lag + 2]), vector[-1])
        zs, nus, j, _ = step(state, kp, ki, delta, lead, lag)
        columns.append(zs + nus + [j])
    return np.array(columns).T


def dominant(kp, ki, delta, lead, lag):
    values = np.linalg.eigvals(matrix(kp, ki, delta, lead, lag))
    return values[np.argmax(np.abs(values))]


def radius(kp, ki, delta, lead, lag):
    return abs(dominant(kp, ki, delta, lead, lag))


def slow_pole(kp, ki, delta, lead, lag):
    """Damping and natural frequency (per round) of the slowest pole pair."""
    values = np.linalg.eigvals(matrix(kp, ki, delta, lead, lag))
    values = [v for v in values if abs(v) > 1e-9]
    slowest = min(values, key=lambda v: abs(cmath.log(v)))
    s = cmath.log(slowest) / delta
    wn = abs(s)
    return -s.real / wn, wn


def stable(kp, ki, delta, leads, lags):
    return all(radius(kp, ki, delta, lead, lag) < 1 for lead in leads for lag in lags)


def response(kp, ki, delta, lead, lag, offset, updates):
    """Errors after a reseed with the word off the true rate by offset bytes per round."""
    state = ([0.0] * (lag + 1), [offset] * (lag + 1), offset)
    errors = []
    for _ in range(updates):
        zs, nus, j, err = step(state, kp, ki, delta, lead, lag)
        state = (zs, nus, j)
        errors.append(err)
    return np.array(errors)


def design(wn, zeta, delta, lead):
    """Gains from the continuous limit of the update model."""
    kp = max(0.0, (2 * zeta * wn - wn * wn * lead) / (1 - 2 * zeta * wn * lead))
    ki = wn * wn * delta * (1 + kp * lead)
    return kp, ki


KI_POINTS = [1, 16, 256, 4096, 65535]
KP_POINTS = [0, 200, 400, 505, 815, 1200]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wn", type=float, default=0.005, help="natural frequency, rad per round")
    parser.add_argument("--zeta", type=float, default=0.7)
    parser.add_argument("--lead", type=float, nargs=2, default=[20.0, 29.0], help="lead range, rounds")
    parser.add_argument("--lag", type=int, default=3, help="largest number of stale updates")
    args = parser.parse_args()

    leads = np.linspace(args.lead[0], args.lead[1], 4)
    nominal_lead = 0.5 * (args.lead[0] + args.lead[1])

    print("GAINS")
    print(f"{'class':6} {'bytes/rnd':>9} {'delta':>7} {'Kp':>6} {'Ki':>6} {'zeta':>6} {'wn':>8} "
          f"{'radius':>7} {'peak/nu':>8} {'pull-in':>8} {'ppm':>7}")
    chosen = {}
    for name, gbps in CLASSES.items():
        rate = bytes_per_round(gbps)
        delta = CELL_BYTES / rate
        lags = range(args.lag + 1)
        kp, ki = design(args.wn, args.zeta, delta, nominal_lead)
        kp_code = round(kp * 65536)
        ki_code = max(1, round(ki * (1 << 24)))
        kp_value = kp_code / 65536
        ki_value = ki_code / (1 << 24)
        zeta, wn = slow_pole(kp_value, ki_value, delta, nominal_lead, 0)
        worst = max(radius(kp_value, ki_value, delta, lead, lag) for lead in leads for lag in lags)
        updates = int(40 / (args.wn * delta))
        peak = max(np.abs(response(kp_value, ki_value, delta, lead, lag, 1.0, updates)).max()
                   for lead in leads for lag in lags)
        pull = 2048 / peak
        chosen[name] = (kp_code, ki_code, delta, lags)
        print(f"{name:6} {rate:9.2f} {delta:7.4f} {kp_code:6d} {ki_code:6d} {zeta:6.3f} {wn:8.5f} "
              f"{worst:7.5f} {peak:8.1f} {pull:8.2f} {pull / rate * 1e6:7.0f}")

    print()
    print(f"STABLE REGION, leads {args.lead[0]:g} to {args.lead[1]:g} rounds, "
          f"stale updates 0 to {args.lag}: largest stable Kp for each Ki")
    print(f"{'class':6} " + " ".join(f"{'Ki ' + str(code):>9}" for code in KI_POINTS) + f" {'rule':>9}")
    for name, (kp_code, ki_code, delta, lags) in chosen.items():
        limits = [largest_kp(code / (1 << 24), delta, leads, lags) for code in KI_POINTS]
        rule = int(65536 / (args.lead[1] + (1 + args.lag) * delta))
        print(f"{name:6} " + " ".join(f"{limit:9d}" for limit in limits) + f" {rule:9d}")

    print()
    print("DAMPING AGAINST KP at the chosen Ki, nominal lead")
    print(f"{'class':6} " + " ".join(f"{'Kp ' + str(code):>9}" for code in KP_POINTS))
    for name, (kp_code, ki_code, delta, lags) in chosen.items():
        row = [slow_pole(code / 65536, ki_code / (1 << 24), delta, nominal_lead, 0)[0] for code in KP_POINTS]
        print(f"{name:6} " + " ".join(f"{value:9.3f}" for value in row))

    failed = [name for name, (kp_code, ki_code, delta, lags) in chosen.items()
              if not stable(kp_code / 65536, ki_code / (1 << 24), delta, leads, lags)]
    if failed:
        raise SystemExit(f"chosen gains unstable for {', '.join(failed)}")


def largest_kp(ki, delta, leads, lags):
    low, high = 0, 65535
    if not stable(0.0, ki, delta, leads, lags):
        return -1
    while low < high:
        middle = (low + high + 1) // 2
        if stable(middle / 65536, ki, delta, leads, lags):
            low = middle
        else:
            high = middle - 1
    return low


if __name__ == "__main__":
    main()
