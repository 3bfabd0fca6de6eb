# =============================================================================
# salvia_pcl.sources.toml
# Supply feed points under the bumps, generated
# =============================================================================

# Written by scripts/power_sources.py from the floorplan database. The build
# checks that every point still lies on its rail's M9 straps.

[power.sources]
VDD = [
    ["M9",   17.960,    7.405],
    ["M9",   17.960,   11.405],
    ["M9",   17.960,   15.405],
    ["M9",   17.960,   19.405],
    ["M9",   71.960,    7.405],
    ["M9",   71.960,   11.405],
    ["M9",   71.960,   15.405],
    ["M9",   71.960,   19.405],
    ["M9",   61.160,    7.405],
    ["M9",   61.160,   11.405],
    ["M9",   61.160,   15.405],
    ["M9",   61.160,   19.405],
    ["M9",  125.960,    7.405],
    ["M9",  125.960,   11.405],
    ["M9",  125.960,   15.405],
    ["M9",  125.960,   19.405],
    ["M9",  115.160,    7.405],
    ["M9",  115.160,   11.405],
    ["M9",  115.160,   15.405],
    ["M9",  115.160,   19.405],
    ["M9",  169.160,    7.405],
    ["M9",  169.160,   11.405],
    ["M9",  169.160,   15.405],
    ["M9",  169.160,   19.405],
    ["M9",  223.160,    7.405],
    ["M9",  223.160,   11.405],
    ["M9",  223.160,   15.405],
    ["M9",  223.160,   19.405],
    ["M9",  212.360,    7.405],
    ["M9",  212.360,   11.405],
    ["M9",  212.360,   15.405],
    ["M9",  212.360,   19.405],
    ["M9",   17.960,   57.405],
    ["M9",   17.960,   61.405],
    ["M9",   17.960,   65.405],
    ["M9",   17.960,   69.405],
    ["M9",   71.960,   57.405],
    ["M9",   71.960,   61.405],
    ["M9",   71.960,   65.405],
    ["M9",   71.960,   69.405],
    ["M9",   61.160,   57.405],
    ["M9",   61.160,   61.405],
    ["M9",   61.160,   65.405],
    ["M9",   61.160,   69.405],
    ["M9",  125.960,   57.405],
    ["M9",  125.960,   61.405],
    ["M9",  125.960,   65.405],
    ["M9",  125.960,   69.405],
    ["M9",  115.160,   57.405],
    ["M9",  115.160,   61.405],
    ["M9",  115.160,   65.405],
    ["M9",  115.160,   69.405],
    ["M9",  169.160,   57.405],
    ["M9",  169.160,   61.405],
    ["M9",  169.160,   65.405],
    ["M9",  169.160,   69.405],
    ["M9",  223.160,   57.405],
    ["M9",  223.160,   61.405],
    ["M9",  223.160,   65.405],
    ["M9",  223.160,   69.405],
    ["M9",  212.360,   57.405],
    ["M9",  212.360,   61.405],
    ["M9",  212.360,   65.405],
    ["M9",  212.360,   69.405],
    ["M9",   17.960,  107.405],
    ["M9",   17.960,  111.405],
    ["M9",   17.960,  115.405],
    ["M9",   17.960,  119.405],
    ["M9",   71.960,  107.405],
    ["M9",   71.960,  111.405],
    ["M9",   71.960,  115.405],
    ["M9",   71.960,  119.405],
    ["M9",   61.160,  107.405],
    ["M9",   61.160,  111.405],
    ["M9",   61.160,  115.405],
    ["M9",   61.160,  119.405],
    ["M9",  125.960,  107.405],
    ["M9",  125.960,  111.405],
    ["M9",  125.960,  115.405],
    ["M9",  125.960,  119.405],
    ["M9",  115.160,  107.405],
    ["M9",  115.160,  111.405],
    ["M9",  115.160,  115.405],
    ["M9",  115.160,  119.405],
    ["M9",  169.160,  107.405],
    ["M9",  169.160,  111.405],
    ["M9",  169.160,  115.405],
    ["M9",  169.160,  119.405],
    ["M9",  223.160,  107.405],
    ["M9",  223.160,  111.405],
    ["M9",  223.160,  115.405],
    ["M9",  223.160,  119.405],
    ["M9",  212.360,  107.405],
    ["M9",  212.360,  111.405],
    ["M9",  212.360,  115.405],
    ["M9",  212.360,  119.405],
    ["M9",   17.960,  157.405],
    ["M9",   17.960,  161.405],
    ["M9",   17.960,  165.405],
    ["M9",   17.960,  169.405],
    ["M9",   71.960,  157.405],
    ["M9",   71.960,  161.405],
    ["M9",   71.960,  165.405],
    ["M9",   71.960,  169.405],
    ["M9",   61.160,  157.405],
    ["M9",   61.160,  161.405],
    ["M9",   61.160,  165.405],
    ["M9",   61.160,  169.405],
    ["M9",  125.960,  157.405],
    ["M9",  125.960,  161.405],
    ["M9",  125.960,  165.405],
    ["M9",  125.960,  169.405],
    ["M9",  115.160,  157.405],
    ["M9",  115.160,  161.405],
    ["M9",  115.160,  165.405],
    ["M9",  115.160,  169.405],
    ["M9",  169.160,  157.405],
    ["M9",  169.160,  161.405],
    ["M9",  169.160,  165.405],
    ["M9",  169.160,  169.405],
    ["M9",  223.160,  157.405],
    ["M9",  223.160,  161.405],
    ["M9",  223.160,  165.405],
    ["M9",  223.160,  169.405],
    ["M9",  212.360,  157.405],
    ["M9",  212.360,  161.405],
    ["M9",  212.360,  165.405],
    ["M9",  212.360,  169.405],
    ["M9",   17.960,  207.405],
    ["M9",   17.960,  211.405],
    ["M9",   17.960,  215.405],
    ["M9",   17.960,  219.405],
    ["M9",   71.960,  207.405],
    ["M9",   71.960,  211.405],
    ["M9",   71.960,  215.405],
    ["M9",   71.960,  219.405],
    ["M9",   61.160,  207.405],
    ["M9",   61.160,  211.405],
    ["M9",   61.160,  215.405],
    ["M9",   61.160,  219.405],
    ["M9",  125.960,  207.405],
    ["M9",  125.960,  211.405],
    ["M9",  125.960,  215.405],
    ["M9",  125.960,  219.405],
    ["M9",  115.160,  207.405],
    ["M9",  115.160,  211.405],
    ["M9",  115.160,  215.405],
    ["M9",  115.160,  219.405],
    ["M9",  169.160,  207.405],
    ["M9",  169.160,  211.405],
    ["M9",  169.160,  215.405],
    ["M9",  169.160,  219.405],
    ["M9",  223.160,  207.405],
    ["M9",  223.160,  211.405],
    ["M9",  223.160,  215.405],
    ["M9",  223.160,  219.405],
    ["M9",  212.360,  207.405],
    ["M9",  212.360,  211.405],
    ["M9",  212.360,  215.405],
    ["M9",  212.360,  219.405],
    ["M9",   17.960,  257.405],
    ["M9",   17.960,  261.405],
    ["M9",   17.960,  265.405],
    ["M9",   17.960,  269.405],
    ["M9",   71.960,  257.405],
    ["M9",   71.960,  261.405],
    ["M9",   71.960,  265.405],
    ["M9",   71.960,  269.405],
    ["M9",   61.160,  257.405],
    ["M9",   61.160,  261.405],
    ["M9",   61.160,  265.405],
    ["M9",   61.160,  269.405],
    ["M9",  125.960,  257.405],
    ["M9",  125.960,  261.405],
    ["M9",  125.960,  265.405],
    ["M9",  125.960,  269.405],
    ["M9",  115.160,  257.405],
    ["M9",  115.160,  261.405],
    ["M9",  115.160,  265.405],
    ["M9",  115.160,  269.405],
    ["M9",  169.160,  257.405],
    ["M9",  169.160,  261.405],
    ["M9",  169.160,  265.405],
    ["M9",  169.160,  269.405],
    ["M9",  223.160,  257.405],
    ["M9",  223.160,  261.405],
    ["M9",  223.160,  265.405],
    ["M9",  223.160,  269.405],
    ["M9",  212.360,  257.405],
    ["M9",  212.360,  261.405],
    ["M9",  212.360,  265.405],
    ["M9",  212.360,  269.405],
    ["M9",   17.960,  307.405],
    ["M9",   17.960,  311.405],
    ["M9",   17.960,  315.405],
    ["M9",   17.960,  319.405],
    ["M9",   71.960,  307.405],
    ["M9",   71.960,  311.405],
    ["M9",   71.960,  315.405],
    ["M9",   71.960,  319.405],
    ["M9",   61.160,  307.405],
    ["M9",   61.160,  311.405],
    ["M9",   61.160,  315.405],
    ["M9",   61.160,  319.405],
    ["M9",  125.960,  307.405],
    ["M9",  125.960,  311.405],
    ["M9",  125.960,  315.405],
    ["M9",  125.960,  319.405],
    ["M9",  115.160,  307.405],
    ["M9",  115.160,  311.405],
    ["M9",  115.160,  315.405],
    ["M9",  115.160,  319.405],
    ["M9",  169.160,  307.405],
    ["M9",  169.160,  311.405],
    ["M9",  169.160,  315.405],
    ["M9",  169.160,  319.405],
    ["M9",  223.160,  307.405],
    ["M9",  223.160,  311.405],
    ["M9",  223.160,  315.405],
    ["M9",  223.160,  319.405],
    ["M9",  212.360,  307.405],
    ["M9",  212.360,  311.405],
    ["M9",  212.360,  315.405],
    ["M9",  212.360,  319.405],
]
VSS = [
    ["M9",   47.360,   32.405],
    ["M9",   47.360,   36.405],
    ["M9",   47.360,   40.405],
    ["M9",   47.360,   44.405],
    ["M9",   36.560,   32.405],
    ["M9",   36.560,   36.405],
    ["M9",   36.560,   40.405],
    ["M9",   36.560,   44.405],
    ["M9",  101.360,   32.405],
    ["M9",  101.360,   36.405],
    ["M9",  101.360,   40.405],
    ["M9",  101.360,   44.405],
    ["M9",   90.560,   32.405],
    ["M9",   90.560,   36.405],
    ["M9",   90.560,   40.405],
    ["M9",   90.560,   44.405],
    ["M9",  144.560,   32.405],
    ["M9",  144.560,   36.405],
    ["M9",  144.560,   40.405],
    ["M9",  144.560,   44.405],
    ["M9",  198.560,   32.405],
    ["M9",  198.560,   36.405],
    ["M9",  198.560,   40.405],
    ["M9",  198.560,   44.405],
    ["M9",  187.760,   32.405],
    ["M9",  187.760,   36.405],
    ["M9",  187.760,   40.405],
    ["M9",  187.760,   44.405],
    ["M9",   47.360,   82.405],
    ["M9",   47.360,   86.405],
    ["M9",   47.360,   90.405],
    ["M9",   47.360,   94.405],
    ["M9",   36.560,   82.405],
    ["M9",   36.560,   86.405],
    ["M9",   36.560,   90.405],
    ["M9",   36.560,   94.405],
    ["M9",  101.360,   82.405],
    ["M9",  101.360,   86.405],
    ["M9",  101.360,   90.405],
    ["M9",  101.360,   94.405],
    ["M9",   90.560,   82.405],
    ["M9",   90.560,   86.405],
    ["M9",   90.560,   90.405],
    ["M9",   90.560,   94.405],
    ["M9",  144.560,   82.405],
    ["M9",  144.560,   86.405],
    ["M9",  144.560,   90.405],
    ["M9",  144.560,   94.405],
    ["M9",  198.560,   82.405],
    ["M9",  198.560,   86.405],
    ["M9",  198.560,   90.405],
    ["M9",  198.560,   94.405],
    ["M9",  187.760,   82.405],
    ["M9",  187.760,   86.405],
    ["M9",  187.760,   90.405],
    ["M9",  187.760,   94.405],
    ["M9",   47.360,  132.405],
    ["M9",   47.360,  136.405],
    ["M9",   47.360,  140.405],
    ["M9",   47.360,  144.405],
    ["M9",   36.560,  132.405],
    ["M9",   36.560,  136.405],
    ["M9",   36.560,  140.405],
    ["M9",   36.560,  144.405],
    ["M9",  101.360,  132.405],
    ["M9",  101.360,  136.405],
    ["M9",  101.360,  140.405],
    ["M9",  101.360,  144.405],
    ["M9",   90.560,  132.405],
    ["M9",   90.560,  136.405],
    ["M9",   90.560,  140.405],
    ["M9",   90.560,  144.405],
    ["M9",  144.560,  132.405],
    ["M9",  144.560,  136.405],
    ["M9",  144.560,  140.405],
    ["M9",  144.560,  144.405],
    ["M9",  198.560,  132.405],
    ["M9",  198.560,  136.405],
    ["M9",  198.560,  140.405],
    ["M9",  198.560,  144.405],
    ["M9",  187.760,  132.405],
    ["M9",  187.760,  136.405],
    ["M9",  187.760,  140.405],
    ["M9",  187.760,  144.405],
    ["M9",   47.360,  182.405],
    ["M9",   47.360,  186.405],
    ["M9",   47.360,  190.405],
    ["M9",   47.360,  194.405],
    ["M9",   36.560,  182.405],
    ["M9",   36.560,  186.405],
    ["M9",   36.560,  190.405],
    ["M9",   36.560,  194.405],
    ["M9",  101.360,  182.405],
    ["M9",  101.360,  186.405],
    ["M9",  101.360,  190.405],
    ["M9",  101.360,  194.405],
    ["M9",   90.560,  182.405],
    ["M9",   90.560,  186.405],
    ["M9",   90.560,  190.405],
    ["M9",   90.560,  194.405],
    ["M9",  144.560,  182.405],
    ["M9",  144.560,  186.405],
    ["M9",  144.560,  190.405],
    ["M9",  144.560,  194.405],
    ["M9",  198.560,  182.405],
    ["M9",  198.560,  186.405],
    ["M9",  198.560,  190.405],
    ["M9",  198.560,  194.405],
    ["M9",  187.760,  182.405],
    ["M9",  187.760,  186.405],
    ["M9",  187.760,  190.405],
    ["M9",  187.760,  194.405],
    ["M9",   47.360,  232.405],
    ["M9",   47.360,  236.405],
    ["M9",   47.360,  240.405],
    ["M9",   47.360,  244.405],
    ["M9",   36.560,  232.405],
    ["M9",   36.560,  236.405],
    ["M9",   36.560,  240.405],
    ["M9",   36.560,  244.405],
    ["M9",  101.360,  232.405],
    ["M9",  101.360,  236.405],
    ["M9",  101.360,  240.405],
    ["M9",  101.360,  244.405],
    ["M9",   90.560,  232.405],
    ["M9",   90.560,  236.405],
    ["M9",   90.560,  240.405],
    ["M9",   90.560,  244.405],
    ["M9",  144.560,  232.405],
    ["M9",  144.560,  236.405],
    ["M9",  144.560,  240.405],
    ["M9",  144.560,  244.405],
    ["M9",  198.560,  232.405],
    ["M9",  198.560,  236.405],
    ["M9",  198.560,  240.405],
    ["M9",  198.560,  244.405],
    ["M9",  187.760,  232.405],
    ["M9",  187.760,  236.405],
    ["M9",  187.760,  240.405],
    ["M9",  187.760,  244.405],
    ["M9",   47.360,  282.405],
    ["M9",   47.360,  286.405],
    ["M9",   47.360,  290.405],
    ["M9",   47.360,  294.405],
    ["M9",   36.560,  282.405],
    ["M9",   36.560,  286.405],
    ["M9",   36.560,  290.405],
    ["M9",   36.560,  294.405],
    ["M9",  101.360,  282.405],
    ["M9",  101.360,  286.405],
    ["M9",  101.360,  290.405],
    ["M9",  101.360,  294.405],
    ["M9",   90.560,  282.405],
    ["M9",   90.560,  286.405],
    ["M9",   90.560,  290.405],
    ["M9",   90.560,  294.405],
    ["M9",  144.560,  282.405],
    ["M9",  144.560,  286.405],
    ["M9",  144.560,  290.405],
    ["M9",  144.560,  294.405],
    ["M9",  198.560,  282.405],
    ["M9",  198.560,  286.405],
    ["M9",  198.560,  290.405],
    ["M9",  198.560,  294.405],
    ["M9",  187.760,  282.405],
    ["M9",  187.760,  286.405],
    ["M9",  187.760,  290.405],
    ["M9",  187.760,  294.405],
    ["M9",   47.360,  332.405],
    ["M9",   47.360,  336.405],
    ["M9",   47.360,  340.405],
    ["M9",   47.360,  344.405],
    ["M9",   36.560,  332.405],
    ["M9",   36.560,  336.405],
    ["M9",   36.560,  340.405],
    ["M9",   36.560,  344.405],
    ["M9",  101.360,  332.405],
    ["M9",  101.360,  336.405],
    ["M9",  101.360,  340.405],
    ["M9",  101.360,  344.405],
    ["M9",   90.560,  332.405],
    ["M9",   90.560,  336.405],
    ["M9",   90.560,  340.405],
    ["M9",   90.560,  344.405],
    ["M9",  144.560,  332.405],
    ["M9",  144.560,  336.405],
    ["M9",  144.560,  340.405],
    ["M9",  144.560,  344.405],
    ["M9",  198.560,  332.405],
    ["M9",  198.560,  336.405],
    ["M9",  198.560,  340.405],
    ["M9",  198.560,  344.405],
    ["M9",  187.760,  332.405],
    ["M9",  187.760,  336.405],
    ["M9",  187.760,  340.405],
    ["M9",  187.760,  344.405],
]
