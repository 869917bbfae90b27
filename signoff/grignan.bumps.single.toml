# ---------------------------------------------------------------------------
# grignan.bumps.single.toml  Bump feed points, written by bump_sources.py
# ---------------------------------------------------------------------------
[power.sources]
VDD = [
    ["M9",   27.000,   25.000],
    ["M9",   27.000,  125.000],
    ["M9",   27.000,  225.000],
    ["M9",   77.000,   75.000],
    ["M9",   77.000,  175.000],
    ["M9",   77.000,  275.000],
    ["M9",  127.000,   25.000],
    ["M9",  127.000,  125.000],
    ["M9",  127.000,  225.000],
    ["M9",  177.000,   75.000],
    ["M9",  177.000,  175.000],
    ["M9",  177.000,  275.000],
    ["M9",  227.000,   25.000],
    ["M9",  227.000,  125.000],
    ["M9",  277.000,   75.000],
    ["M9",  327.000,   25.000],
    ["M9",  327.000,  125.000],
]
VSS = [
    ["M9",   23.000,   75.000],
    ["M9",   23.000,  175.000],
    ["M9",   23.000,  275.000],
    ["M9",   73.000,   25.000],
    ["M9",   73.000,  125.000],
    ["M9",   73.000,  225.000],
    ["M9",  123.000,   75.000],
    ["M9",  123.000,  175.000],
    ["M9",  123.000,  275.000],
    ["M9",  173.000,   25.000],
    ["M9",  173.000,  125.000],
    ["M9",  173.000,  225.000],
    ["M9",  223.000,   75.000],
    ["M9",  273.000,   25.000],
    ["M9",  273.000,  125.000],
    ["M9",  323.000,   75.000],
]
