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
    ["M9",  167.758,  107.405],
    ["M9",  167.758,  111.405],
    ["M9",  167.758,  112.108],
    ["M9",  216.208,  107.405],
    ["M9",  216.208,  111.405],
    ["M9",  216.208,  112.108],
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
    ["M9",  167.758,  157.405],
    ["M9",  167.758,  159.868],
    ["M9",  169.160,  171.268],
    ["M9",  216.208,  157.405],
    ["M9",  216.208,  159.868],
    ["M9",  223.160,  171.268],
    ["M9",  212.360,  171.268],
    ["M9",   17.960,  207.405],
    ["M9",   17.960,  211.405],
    ["M9",   17.960,  215.405],
    ["M9",   17.960,  219.405],
    ["M9",   75.258,  211.812],
    ["M9",   75.258,  215.405],
    ["M9",   75.258,  219.405],
    ["M9",   64.458,  211.812],
    ["M9",   64.458,  215.405],
    ["M9",   64.458,  219.405],
    ["M9",  123.708,  211.812],
    ["M9",  123.708,  215.405],
    ["M9",  123.708,  219.405],
    ["M9",  112.908,  211.812],
    ["M9",  112.908,  215.405],
    ["M9",  112.908,  219.405],
    ["M9",  167.758,  211.812],
    ["M9",  167.758,  215.405],
    ["M9",  167.758,  219.405],
    ["M9",  216.208,  211.812],
    ["M9",  216.208,  215.405],
    ["M9",  216.208,  219.405],
    ["M9",   17.960,  257.405],
    ["M9",   17.960,  261.405],
    ["M9",   17.960,  265.405],
    ["M9",   17.960,  269.405],
    ["M9",   75.258,  259.572],
    ["M9",   75.258,  261.405],
    ["M9",   75.258,  265.405],
    ["M9",   75.258,  269.405],
    ["M9",   64.458,  259.572],
    ["M9",   64.458,  261.405],
    ["M9",   64.458,  265.405],
    ["M9",   64.458,  269.405],
    ["M9",  123.708,  259.572],
    ["M9",  123.708,  261.405],
    ["M9",  123.708,  265.405],
    ["M9",  123.708,  269.405],
    ["M9",  112.908,  259.572],
    ["M9",  112.908,  261.405],
    ["M9",  112.908,  265.405],
    ["M9",  112.908,  269.405],
    ["M9",  167.758,  259.572],
    ["M9",  167.758,  261.405],
    ["M9",  167.758,  265.405],
    ["M9",  167.758,  269.405],
    ["M9",  216.208,  259.572],
    ["M9",  216.208,  261.405],
    ["M9",  216.208,  265.405],
    ["M9",  216.208,  269.405],
    ["M9",   17.960,  307.405],
    ["M9",   17.960,  311.405],
    ["M9",   17.960,  315.405],
    ["M9",   17.960,  319.405],
    ["M9",   75.258,  307.405],
    ["M9",   75.258,  311.405],
    ["M9",   75.258,  315.405],
    ["M9",   75.258,  319.405],
    ["M9",   64.458,  307.405],
    ["M9",   64.458,  311.405],
    ["M9",   64.458,  315.405],
    ["M9",   64.458,  319.405],
    ["M9",  123.708,  307.405],
    ["M9",  123.708,  311.405],
    ["M9",  123.708,  315.405],
    ["M9",  123.708,  319.405],
    ["M9",  112.908,  307.405],
    ["M9",  112.908,  311.405],
    ["M9",  112.908,  315.405],
    ["M9",  112.908,  319.405],
    ["M9",  167.758,  307.405],
    ["M9",  167.758,  311.405],
    ["M9",  167.758,  315.405],
    ["M9",  167.758,  319.405],
    ["M9",  216.208,  307.405],
    ["M9",  216.208,  311.405],
    ["M9",  216.208,  315.405],
    ["M9",  216.208,  319.405],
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
    ["M9",  143.158,   82.405],
    ["M9",  143.158,   86.405],
    ["M9",  143.158,   90.405],
    ["M9",  143.158,   94.405],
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
    ["M9",  143.158,  134.268],
    ["M9",  143.158,  136.405],
    ["M9",  143.158,  140.405],
    ["M9",  143.158,  144.405],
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
    ["M9",   50.658,  232.405],
    ["M9",   50.658,  236.405],
    ["M9",   50.658,  240.405],
    ["M9",   50.658,  242.212],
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
    ["M9",  153.958,  232.405],
    ["M9",  153.958,  236.405],
    ["M9",  153.958,  240.405],
    ["M9",  153.958,  242.212],
    ["M9",  187.760,  232.405],
    ["M9",  187.760,  236.405],
    ["M9",  187.760,  240.405],
    ["M9",  187.760,  244.405],
    ["M9",   50.658,  282.405],
    ["M9",   50.658,  286.405],
    ["M9",   50.658,  289.972],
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
    ["M9",  153.958,  282.405],
    ["M9",  153.958,  286.405],
    ["M9",  153.958,  289.972],
    ["M9",  187.760,  282.405],
    ["M9",  187.760,  286.405],
    ["M9",  187.760,  290.405],
    ["M9",  187.760,  294.405],
    ["M9",   50.658,  332.405],
    ["M9",   50.658,  336.405],
    ["M9",   50.658,  340.405],
    ["M9",   50.658,  344.405],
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
    ["M9",  153.958,  332.405],
    ["M9",  153.958,  336.405],
    ["M9",  153.958,  340.405],
    ["M9",  153.958,  344.405],
    ["M9",  187.760,  332.405],
    ["M9",  187.760,  336.405],
    ["M9",  187.760,  340.405],
    ["M9",  187.760,  344.405],
]
