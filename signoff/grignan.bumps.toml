# ---------------------------------------------------------------------------
# grignan.bumps.toml  Bump feed points, written by bump_sources.py
# ---------------------------------------------------------------------------
[power.sources]
VDD = [
    ["M9",   27.000,   17.000],
    ["M9",   27.000,   21.000],
    ["M9",   27.000,   25.000],
    ["M9",   27.000,   29.000],
    ["M9",   27.000,   33.000],
    ["M9",   27.000,  117.000],
    ["M9",   27.000,  121.000],
    ["M9",   27.000,  125.000],
    ["M9",   27.000,  129.000],
    ["M9",   27.000,  133.000],
    ["M9",   27.000,  217.000],
    ["M9",   27.000,  221.000],
    ["M9",   27.000,  225.000],
    ["M9",   27.000,  229.000],
    ["M9",   27.000,  233.000],
    ["M9",   77.000,   67.000],
    ["M9",   77.000,   71.000],
    ["M9",   77.000,   75.000],
    ["M9",   77.000,   79.000],
    ["M9",   77.000,   83.000],
    ["M9",   77.000,  167.000],
    ["M9",   77.000,  171.000],
    ["M9",   77.000,  175.000],
    ["M9",   77.000,  179.000],
    ["M9",   77.000,  183.000],
    ["M9",   77.000,  267.000],
    ["M9",   77.000,  271.000],
    ["M9",   77.000,  275.000],
    ["M9",   77.000,  279.000],
    ["M9",   77.000,  283.000],
    ["M9",  127.000,   17.000],
    ["M9",  127.000,   21.000],
    ["M9",  127.000,   25.000],
    ["M9",  127.000,   29.000],
    ["M9",  127.000,   33.000],
    ["M9",  127.000,  117.000],
    ["M9",  127.000,  121.000],
    ["M9",  127.000,  125.000],
    ["M9",  127.000,  129.000],
    ["M9",  127.000,  133.000],
    ["M9",  127.000,  217.000],
    ["M9",  127.000,  221.000],
    ["M9",  127.000,  225.000],
    ["M9",  127.000,  229.000],
    ["M9",  127.000,  233.000],
    ["M9",  177.000,   67.000],
    ["M9",  177.000,   71.000],
    ["M9",  177.000,   75.000],
    ["M9",  177.000,   79.000],
    ["M9",  177.000,   83.000],
    ["M9",  177.000,  167.000],
    ["M9",  177.000,  171.000],
    ["M9",  177.000,  175.000],
    ["M9",  177.000,  179.000],
    ["M9",  177.000,  183.000],
    ["M9",  177.000,  267.000],
    ["M9",  177.000,  271.000],
    ["M9",  177.000,  275.000],
    ["M9",  177.000,  279.000],
    ["M9",  177.000,  283.000],
    ["M9",  227.000,   17.000],
    ["M9",  227.000,   21.000],
    ["M9",  227.000,   25.000],
    ["M9",  227.000,   29.000],
    ["M9",  227.000,   33.000],
    ["M9",  227.000,  117.000],
    ["M9",  227.000,  121.000],
    ["M9",  227.000,  125.000],
    ["M9",  227.000,  129.000],
    ["M9",  227.000,  133.000],
    ["M9",  277.000,   67.000],
    ["M9",  277.000,   71.000],
    ["M9",  277.000,   75.000],
    ["M9",  277.000,   79.000],
    ["M9",  277.000,   83.000],
    ["M9",  327.000,   17.000],
    ["M9",  327.000,   21.000],
    ["M9",  327.000,   25.000],
    ["M9",  327.000,   29.000],
    ["M9",  327.000,   33.000],
    ["M9",  327.000,  117.000],
    ["M9",  327.000,  121.000],
    ["M9",  327.000,  125.000],
    ["M9",  327.000,  129.000],
    ["M9",  327.000,  133.000],
]
VSS = [
    ["M9",   23.000,   67.000],
    ["M9",   23.000,   71.000],
    ["M9",   23.000,   75.000],
    ["M9",   23.000,   79.000],
    ["M9",   23.000,   83.000],
    ["M9",   23.000,  167.000],
    ["M9",   23.000,  171.000],
    ["M9",   23.000,  175.000],
    ["M9",   23.000,  179.000],
    ["M9",   23.000,  183.000],
    ["M9",   23.000,  267.000],
    ["M9",   23.000,  271.000],
    ["M9",   23.000,  275.000],
    ["M9",   23.000,  279.000],
    ["M9",   23.000,  283.000],
    ["M9",   73.000,   17.000],
    ["M9",   73.000,   21.000],
    ["M9",   73.000,   25.000],
    ["M9",   73.000,   29.000],
    ["M9",   73.000,   33.000],
    ["M9",   73.000,  117.000],
    ["M9",   73.000,  121.000],
    ["M9",   73.000,  125.000],
    ["M9",   73.000,  129.000],
    ["M9",   73.000,  133.000],
    ["M9",   73.000,  217.000],
    ["M9",   73.000,  221.000],
    ["M9",   73.000,  225.000],
    ["M9",   73.000,  229.000],
    ["M9",   73.000,  233.000],
    ["M9",  123.000,   67.000],
    ["M9",  123.000,   71.000],
    ["M9",  123.000,   75.000],
    ["M9",  123.000,   79.000],
    ["M9",  123.000,   83.000],
    ["M9",  123.000,  167.000],
    ["M9",  123.000,  171.000],
    ["M9",  123.000,  175.000],
    ["M9",  123.000,  179.000],
    ["M9",  123.000,  183.000],
    ["M9",  123.000,  267.000],
    ["M9",  123.000,  271.000],
    ["M9",  123.000,  275.000],
    ["M9",  123.000,  279.000],
    ["M9",  123.000,  283.000],
    ["M9",  173.000,   17.000],
    ["M9",  173.000,   21.000],
    ["M9",  173.000,   25.000],
    ["M9",  173.000,   29.000],
    ["M9",  173.000,   33.000],
    ["M9",  173.000,  117.000],
    ["M9",  173.000,  121.000],
    ["M9",  173.000,  125.000],
    ["M9",  173.000,  129.000],
    ["M9",  173.000,  133.000],
    ["M9",  173.000,  217.000],
    ["M9",  173.000,  221.000],
    ["M9",  173.000,  225.000],
    ["M9",  173.000,  229.000],
    ["M9",  173.000,  233.000],
    ["M9",  223.000,   67.000],
    ["M9",  223.000,   71.000],
    ["M9",  223.000,   75.000],
    ["M9",  223.000,   79.000],
    ["M9",  223.000,   83.000],
    ["M9",  273.000,   17.000],
    ["M9",  273.000,   21.000],
    ["M9",  273.000,   25.000],
    ["M9",  273.000,   29.000],
    ["M9",  273.000,   33.000],
    ["M9",  273.000,  117.000],
    ["M9",  273.000,  121.000],
    ["M9",  273.000,  125.000],
    ["M9",  273.000,  129.000],
    ["M9",  273.000,  133.000],
    ["M9",  323.000,   67.000],
    ["M9",  323.000,   71.000],
    ["M9",  323.000,   75.000],
    ["M9",  323.000,   79.000],
    ["M9",  323.000,   83.000],
]
